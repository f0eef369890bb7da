# ---------------------------------------------------------------------------
# tools.mk: commands of the synthesis, layout and check tools
# ---------------------------------------------------------------------------

# ---------------------------------------------------------------------------
# Programs
# ---------------------------------------------------------------------------
SYNTH_TOOL   := gatesyn
PNR_TOOL     := laypnr
EQUIV_TOOL   := eqcheck
SIM_TOOL     := poppy

PNR_THREADS  ?= 8

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
# SYNTH LEVEL OUT_DIR SDC
SYNTH        := $(SYNTH_TOOL) tools/synth.tcl

# Equivalence reference: SYNTH_REF TOP OUT FILES..., with the scan outputs
# removed, since they are stitched only in layout.
SYNTH_REF     = $(SYNTH_TOOL) ref --threads 4 $(addprefix --lib ,$(LIB_FILES) $(MACRO_LIB_FILES)) \
                  --remove-port scan_out --top

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------
# PNR SCRIPT
PNR          := $(PNR_TOOL) -threads $(PNR_THREADS) -no_init -exit

# $(call PNR_THREADS_OF,COUNT) SCRIPT: the same at a pinned thread count
PNR_THREADS_OF = $(PNR_TOOL) -threads $(1) -no_init -exit

# FLAT_TIMER SCRIPT: flat timing of the top with its lanes' netlists, a
# mode and corner a session
FLAT_TIMER   := $(PNR_TOOL) -threads $(PNR_THREADS) -no_init -exit

# STEP_SCRIPT=SCRIPT PNR_STRICT: the same, stopping at any warning of a
# constraint that names nothing, of a gap that check_setup finds, or of
# anything else dropped or guessed.
PNR_STRICT   := $(PNR_TOOL) -threads $(PNR_THREADS) -no_init --no-guess -exit tools/strict.tcl

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------
# EQUIV JOB, run in the job's own folder
EQUIV        := $(EQUIV_TOOL) --config

# ECO_EQUIV --golden NETLIST --eco NETLIST --lib LIBERTY... --out DIR: the ECO
# netlist against the patched RTL's, register by register
ECO_EQUIV    := EQUIV_CHECKER="$(EQUIV_TOOL) --config" $(PYTHON_EXE) tools/eco_equivalence.py
EQUIV_JOB    := tools/eqcheck_job.yaml

# SAT_SOLVER F.cnf PROOF: the equivalence checker's solver alone, which
# exits 10 with a solution and 20 with a proof that there is none
SAT_SOLVER   := $(EQUIV_TOOL) sat
