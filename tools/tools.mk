# synthesis
SYNTH_CMD = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH = $(SYNTH_CMD) $(SYNTH_SCRIPT)

# place and route, with OpenROAD's command line
PNR_CMD = laypnr
PNR_FLAGS = -no_init -no_splash -exit -threads $(THREADS)
PNR = $(PNR_CMD) $(PNR_FLAGS)
PNR_SINGLE = $(PNR_CMD) -no_init -no_splash -exit -threads 1

# simulation
SIM_CMD = poppy
BENCH_SIM = tools/poppy_bench.sh
XCHECK = tools/poppy_xcheck.sh
FIFO_CHECK = tools/poppy_fifo_check.sh
SRAM_RATES = tools/poppy_sram_rates.sh

# equivalence of the last netlist with the RTL, in two jobs
EQUIV_CMD = eqcheck
EQUIV_JOBS = tools/equiv_rtl.yaml tools/equiv_layout.yaml
EQUIV = tools/equiv.sh

# version commands for the tools table
TOOL_VERSIONS = $(SYNTH_CMD) --version; $(PNR_CMD) --version; $(SIM_CMD) --version; $(EQUIV_CMD) --version

# static timing for reading back the block's views
STA_CMD = sta
STA = $(STA_CMD) -no_init -exit
