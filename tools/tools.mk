# Tool names for the rest of the build. Only this folder names the tools.

SYNTH ?= gatesyn
PNR ?= laypnr
SIM ?= poppy
EQUIV ?= eqcheck
OPENROAD ?= openroad
KLAYOUT ?= klayout
SIGNOFF ?= signoff

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export PLATFORM_DIR

# synthesis of one level; the script reads LEVEL, RESULTS, THREADS and SDC
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)

# one layout stage: the router runs a stage script and exits
PNR_RUN = $(PNR) -exit

# pictures come from the open tool, which reads the stage's DEF
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -exit
