# Commands of the synthesis, layout and equivalence tools, with their own options.
THREADS ?= 8

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_init -no_splash -exit
EQUIVALENCE = python3 tools/eqcheck.py --threads $(THREADS)
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_init -no_splash -exit
SIGNOFF = signoff
CHECK_LOG = sh tools/check_log.sh

# Four-state simulation with the kit's cell models, their timing left out: $(call SIMULATE,TOP) FILES +PLUSARGS
SIMULATE = poppy sim -nospecify --top $(1)
