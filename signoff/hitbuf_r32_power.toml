# written by the derivative top's power-grid stage; empty until that grid is built
