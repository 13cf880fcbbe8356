# written by make ir-landings from the derivative top's power grid; empty until that grid is built
