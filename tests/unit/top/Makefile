# ------------------------------------------------------------------
# Makefile : top unit testbenches
# ------------------------------------------------------------------

ROOT    := $(abspath ../../..)
BUILD   := $(ROOT)/build/top_rtl/unit
COMMON  := $(ROOT)/rtl/common
TOP     := $(ROOT)/rtl/top
WAIVERS := $(abspath lint_waivers.vlt)
SIM     := verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY

SEEDS   ?= 1 2 3 4

# ------------------------------------------------------------------
# Sources
# ------------------------------------------------------------------
REGBLOCK_RTL    := $(COMMON)/mfsr_sync.sv $(COMMON)/mfsr_reset_sync.sv \
                   $(TOP)/mfsr_regblock.sv $(TOP)/mfsr_config_crossing.sv $(TOP)/mfsr_merge_status.sv
NORMALIZER_RTL  := $(TOP)/mfsr_divider.sv $(TOP)/mfsr_normalizer.sv
DISTRIBUTOR_RTL := $(TOP)/mfsr_distributor.sv
TOP_RTL         := $(wildcard $(COMMON)/mfsr_*.sv) $(wildcard $(TOP)/mfsr*.sv)

.PHONY: run lint regblock normalizer distributor clean

run: lint regblock normalizer distributor

# ------------------------------------------------------------------
# Lint of the top RTL, with the lane and the clock gate cell as black boxes
# ------------------------------------------------------------------
lint:
	mkdir -p $(BUILD)
	printf '%s\n' '(* blackbox *) module mfsr_lane (input merge_clk, input merge_rst_n,' \
	  'input in_valid, output in_ready, input [1:0] in_kind, input in_last, input [63:0] in_data,' \
	  'output out_valid, input out_ready, output out_last, output [131:0] out_data, input [1:0] cfg_cfa,' \
	  'output sts_idle, output sts_order_error, output sts_header_error, output sts_framing_error,' \
	  'input scan_en, input scan_mode, input [7:0] scan_in, output [7:0] scan_out); endmodule' \
	  > $(BUILD)/lane_port.v
	printf '%s\n' '`verilator_config' 'lint_off -file "*lane_port.v"' > $(BUILD)/lane_port.vlt
	verilator --lint-only -Wall --top-module mfsr $(WAIVERS) $(BUILD)/lane_port.vlt \
	  $(ROOT)/tests/models/ICGx2_ASAP7_75t_R.v $(BUILD)/lane_port.v $(TOP_RTL) 2>&1 \
	  | tee $(BUILD)/lint.log
	! grep -q '%Warning\|%Error' $(BUILD)/lint.log

# ------------------------------------------------------------------
# Testbenches
# ------------------------------------------------------------------
$(BUILD)/regblock/Vtb_regblock: tb_regblock.sv $(REGBLOCK_RTL)
	$(SIM) --top-module tb_regblock -Mdir $(BUILD)/regblock $(REGBLOCK_RTL) $(abspath tb_regblock.sv) \
	  > $(BUILD)/regblock.log

$(BUILD)/normalizer/Vtb_normalizer: tb_normalizer.sv $(NORMALIZER_RTL)
	$(SIM) --top-module tb_normalizer -Mdir $(BUILD)/normalizer $(NORMALIZER_RTL) $(abspath tb_normalizer.sv) \
	  > $(BUILD)/normalizer.log

$(BUILD)/distributor/Vtb_distributor: tb_distributor.sv $(DISTRIBUTOR_RTL)
	$(SIM) --top-module tb_distributor -Mdir $(BUILD)/distributor $(DISTRIBUTOR_RTL) $(abspath tb_distributor.sv) \
	  > $(BUILD)/distributor.log

# clock ratios from a fabric clock far slower to far faster than merge
regblock: $(BUILD)/regblock/Vtb_regblock
	for seed in $(SEEDS); do \
	  $< +seed=$$seed || exit 1; \
	  $< +seed=$$seed +fabric_half=200 +rounds=60 || exit 1; \
	  $< +seed=$$seed +fabric_half=6100 +rounds=20 || exit 1; \
	  $< +seed=$$seed +merge_half=2900 +fabric_half=3000 +rounds=20 || exit 1; \
	done

normalizer: $(BUILD)/normalizer/Vtb_normalizer
	for seed in $(SEEDS); do \
	  $< +seed=$$seed +pixels=3000 +rate_minimum=0.95 || exit 1; \
	  $< +seed=$$seed +valid=40 +ready=60 || exit 1; \
	  $< +seed=$$seed +ready=10 || exit 1; \
	done

distributor: $(BUILD)/distributor/Vtb_distributor
	for seed in $(SEEDS); do \
	  $< +seed=$$seed || exit 1; \
	  $< +seed=$$seed +ready=100 || exit 1; \
	  $< +seed=$$seed +ready=10 || exit 1; \
	done

clean:
	rm -rf $(BUILD)
