# Project checks beside the sign-off command, and the landing checks.

include checks/floorplan/floorplan.mk
