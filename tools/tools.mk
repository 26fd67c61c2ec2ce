# Tool executables and options, included by the top-level Makefile

# Synthesis
SYNTH := gatesyn
SYNTH_THREADS := 8
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_RUN = $(SYNTH) $(SYNTH_SCRIPT)
SYNTH_FILES := $(SYNTH_SCRIPT)

# Place and route. --no-guess stops a stage at a constraint that matches
# nothing or at any input it would drop or default; --run-record fails it on
# the checks that the hooks name. Three messages of the kit are let pass:
# STA-1140, because the memories have one Liberty view that each corner reads
# again; STA-1122, because the fast SIMPLE RVT library adds a non-unate arc
# to XOR2x2 and XNOR2x2 beside the unate ones that every corner has; and
# DRT-9890, the technology LEF's metal density rules, which the router does
# not hold and which no metal fill of ours serves yet.
#
# STA-3792 passes only where it names a lane's scan_in pin. The top's chains
# enter each lane from the spine flop nearest its scan pins, and that flop
# also drives one of the lane's functional inputs (free_index, free_valid), so
# both pins carry one signal. Inside the lane a scan_in pin reaches nothing
# but the SI pin of its chain's first flop, whose select is held by scan_en in
# either mode, so the joint switching changes no timed arc. The lane's
# Liberty view has no way to state that, and every other joint input still
# stops the run.
PNR := laypnr
PNR_THREADS := 8
PNR_ALLOW := STA-1140,STA-1122,DRT-9890,STA-3792:scan_in
PNR_RUN = $(PNR) -exit -no_splash -threads $(PNR_THREADS) --no-guess --allow $(PNR_ALLOW) --run-record $(1) $(2)
PNR_SCRIPT = $(PNR) -exit -no_splash -threads $(PNR_THREADS) $(1)
FLOW_HOOKS := tools/hooks
PNR_FILES := $(wildcard $(FLOW_HOOKS)/*.tcl)

# Equivalence
LEC_RUN := tools/lec.sh
LEC_THREADS := 8
LEC_WALL_S := 1800
LEC_FILES := $(LEC_RUN)

# Simulation
SIM := poppy
SIM_RUN = $(SIM) sim
