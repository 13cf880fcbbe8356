# Tool names for the rest of the build. Only this folder names the tools.

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
