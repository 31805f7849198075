# ------------------------------------------------------------------
# Makefile : datapath unit test
# ------------------------------------------------------------------

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/datapath
RTL     := $(wildcard $(ROOT)/rtl/lane/mfsr_*.sv)
SEEDS   ?= 1 2 3
PIXELS  ?= 3000

MODEL   := $(BUILD)/obj/Vmfsr_merge_datapath

.PHONY: run lint table clean

run: $(MODEL) table
	@for seed in $(SEEDS); do \
		$(MODEL) --seed $$seed --pixels $(PIXELS) || exit 1; \
	done

$(MODEL): $(RTL) datapath_tb.cpp
	mkdir -p $(BUILD)
	verilator --cc --exe --build -j 2 -Wall -O2 \
		--top-module mfsr_merge_datapath \
		-Mdir $(BUILD)/obj \
		$(RTL) $(abspath datapath_tb.cpp)

lint:
	verilator --lint-only -Wall --top-module mfsr_merge_datapath $(RTL)

table:
	python3 $(ROOT)/scripts/gen_exp_table.py --check $(ROOT)/rtl/lane/mfsr_exp_table.sv

clean:
	rm -rf $(BUILD)
