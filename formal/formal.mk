# Counter proof, counter wrap run and mutant proofs

FORMAL_BUILD := $(BUILD)/formal
FORMAL_JOBS ?= $(THREADS)

.PHONY: counter_proof counter_wrap mutant_proofs mutant_proof_trace mutant_proof_regs

# Counter reads against the events, proved on rtl/flc_regs.sv
# The proof starts from any state, so a counter may start at 0xFFFFFFFF, and
# the top task shows a read there followed by a checked read. The control
# task runs the same check on a copy with the 1.0 rule, in which a read
# leaves the counter as it is (formal/counters_keep_on_read.patch), and must
# end in a counterexample.
counter_proof:
	@echo "counter proof: reads add up to the events"
	rm -rf $(FORMAL_BUILD)/counter_read
	mkdir -p $(FORMAL_BUILD)/counter_read/control
	cp rtl/flc_clock_gate.sv rtl/flc_regs.sv formal/counter_read_check.sv formal/counter_read.sby \
	  $(FORMAL_BUILD)/counter_read/
	patch -s -o - rtl/flc_regs.sv formal/counters_keep_on_read.patch > $(FORMAL_BUILD)/counter_read/control/flc_regs.sv
	cd $(FORMAL_BUILD)/counter_read && sby -f -j $(FORMAL_JOBS) counter_read.sby proof top control > sby.log 2>&1 \
	  || { grep -E "summary|DONE|ERROR" sby.log; echo "counter proof failed"; exit 1; }
	@grep -E "summary: (engine_0.*returned|  failed assertion|  reached cover|Elapsed clock)|DONE" \
	  $(FORMAL_BUILD)/counter_read/sby.log

# Counter reads across the wrap, simulated in a run of its own
# No run can bring a counter near 0xFFFFFFFF through the ports, so this build
# defines FLC_BACKDOOR and the bench preloads the counter register inside
# dut. The sign-off bench is built without it. The clock gate model is the
# one that tb/run.sh writes. The control builds the same bench on a copy
# whose counters stop at 0xFFFFFFFF (formal/counters_saturate.patch), and its
# run must fail on the reads across the wrap.
WRAP_BUILD := $(FORMAL_BUILD)/counter_wrap
WRAP_RTL := $(filter-out rtl/flc_regs.sv,$(wildcard rtl/*.sv))

# Build the bench in $(1) with the flc_regs file $(2), then run counter_wrap
define counter_wrap_run
	mkdir -p $(1)
	sed -n '/^module ICGx1_ASAP7_75t_L/,/^endmodule/p' tb/run.sh > $(1)/ICGx1_ASAP7_75t_L.sv
	@echo "building flc_tb with FLC_BACKDOOR in $(1)"
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --timescale 1ns/1ps -CFLAGS -O2 \
	  +define+FLC_BACKDOOR --top-module flc_tb -Mdir $(1)/obj -o flc_tb $(1)/ICGx1_ASAP7_75t_L.sv \
	  tb/models/fakeram_256x128.sv tb/models/fakeram7_256x32.sv $(WRAP_RTL) $(2) tb/flc_tb.sv \
	  > $(1)/build.log 2>&1 || { tail -n 40 $(1)/build.log; exit 1; }
	@echo "running counter_wrap in $(1)"
	$(1)/obj/flc_tb +verilator+seed+1 +test=counter_wrap +period_ns=1 > $(1)/run.log 2>&1 || true
endef

counter_wrap:
	rm -rf $(WRAP_BUILD)
	mkdir -p $(WRAP_BUILD)/control
	patch -s -o - rtl/flc_regs.sv formal/counters_saturate.patch > $(WRAP_BUILD)/control/flc_regs.sv
	$(call counter_wrap_run,$(WRAP_BUILD)/design,rtl/flc_regs.sv)
	@grep -vE '^- |^$$' $(WRAP_BUILD)/design/run.log
	@test "$$(grep -vE '^- |^FIGURE |^$$' $(WRAP_BUILD)/design/run.log | tail -n 1)" = "BENCH PASS" \
	  && ! grep -q 'BENCH FAIL' $(WRAP_BUILD)/design/run.log || { echo "counter_wrap run failed"; exit 1; }
	$(call counter_wrap_run,$(WRAP_BUILD)/control,$(WRAP_BUILD)/control/flc_regs.sv)
	@grep -E '^ERROR' $(WRAP_BUILD)/control/run.log | head -n 5
	@grep -q 'BENCH FAIL' $(WRAP_BUILD)/control/run.log \
	  && grep -qE '^ERROR \[counter_wrap\].*(add up to|has not wrapped|no read sampled)' $(WRAP_BUILD)/control/run.log \
	  || { echo "counter_wrap control was not refuted"; exit 1; }
	@echo "counter_wrap: design passed, saturating control refuted"

# Prove both survivors of the mutant check
# Each mutant is a patch in formal/ that make applies to a copy of the RTL
# under $(BUILD)/formal, with its module renamed. A control patch changes the
# same line so that the ports do change, and its tasks must end in a
# counterexample. SBY returns an error for every task whose result is not the
# expected one, so an unknown result or a time-out fails the target.
mutant_proofs: mutant_proof_trace mutant_proof_regs
	@echo "mutant proofs: both survivors proved equivalent, all controls refuted"

# u_trace.new_word held at 1 in the FIFO write enable (rtl/flc_trace.sv)
# The mutated enable loads only fifo_q, which only the output register of
# flc_trace reads, so the ports of flc_trace hold every path to the top's
# ports. The proof starts both copies from one arbitrary state in a reset
# cycle, leaves every input free afterwards and compares trace_data,
# trace_tag, trace_valid and dropped_q in every cycle. It is a full proof by
# k-induction (smtbmc z3, depth 3), made inductive by the FIFO invariants in
# formal/trace_miter.sv, which are proved with it. The control inverts
# new_word in the same enable and is checked by the output compare alone.
mutant_proof_trace:
	@echo "mutant proof: u_trace.new_word held at 1"
	rm -rf $(FORMAL_BUILD)/trace
	mkdir -p $(FORMAL_BUILD)/trace/mutant $(FORMAL_BUILD)/trace/control
	cp rtl/flc_trace.sv formal/trace_miter.sv formal/trace.sby $(FORMAL_BUILD)/trace/
	patch -s -o - rtl/flc_trace.sv formal/trace_new_word_high.patch > $(FORMAL_BUILD)/trace/mutant/flc_trace_mutant.sv
	patch -s -o - rtl/flc_trace.sv formal/trace_new_word_inverted.patch > $(FORMAL_BUILD)/trace/control/flc_trace_mutant.sv
	cd $(FORMAL_BUILD)/trace && sby -f -j $(FORMAL_JOBS) trace.sby proof control > sby.log 2>&1 \
	  || { grep -E "summary|DONE|ERROR" sby.log; echo "mutant proof failed: u_trace.new_word"; exit 1; }
	@grep -E "summary: (successful|engine_0.*returned|  failed assertion|Elapsed clock)|DONE" $(FORMAL_BUILD)/trace/sby.log

# u_regs.lookup_q inverted in the read-data select (rtl/flc_regs.sv)
# rdata_q reaches the ports only through the mailbox's done_rdata and the
# slave's hrdata_q, so the boundary is flc_regs, flc_cdc_mailbox and
# flc_ahb_slave, with the top's reset synchronizers and its core reset state
# synchronizer. formal/regs_environment.v runs core_clk and hclk at 2 to 3
# core_clk cycles per hclk cycle in any phase, pulls core_rst_n low for at
# least 32 core_clk edges and hresetn for at least 8 hclk edges, and holds
# both low at the start. Every other input is free. The outputs are compared
# from the first release of both resets on, in functional mode
# (scan_mode low). The equal task proves by k-induction that every register
# except rdata_q and the slave's hrdata_q is alike in both copies, and that
# two shadow registers in formal/regs_miter.sv follow the mutant's rdata_q
# and hrdata_q. It also proves the boundary's other outputs alike, so the
# rest of the block sees the same values. The read tasks prove with abc pdr
# that the original hrdata equals the shadow hrdata, eight bits each, which
# completes the proof. The control loads
# rdata_q on access instead of lookup_q, one edge early, so a read returns
# the word staged by the access before. control_equal must pass on it,
# control_read must fail, and mismatch (the proof's shadow against the
# control RTL) must fail.
mutant_proof_regs:
	@echo "mutant proof: u_regs.lookup_q inverted"
	rm -rf $(FORMAL_BUILD)/regs
	mkdir -p $(FORMAL_BUILD)/regs/mutant $(FORMAL_BUILD)/regs/control
	cp rtl/flc_clock_gate.sv rtl/flc_sync.sv rtl/flc_reset_sync.sv rtl/flc_regs.sv rtl/flc_cdc_mailbox.sv \
	  rtl/flc_ahb_slave.sv formal/regs_environment.v formal/regs_miter.sv formal/regs.sby $(FORMAL_BUILD)/regs/
	patch -s -o - rtl/flc_regs.sv formal/regs_lookup_inverted.patch > $(FORMAL_BUILD)/regs/mutant/flc_regs_mutant.sv
	patch -s -o - rtl/flc_regs.sv formal/regs_lookup_early.patch > $(FORMAL_BUILD)/regs/control/flc_regs_mutant.sv
	cd $(FORMAL_BUILD)/regs && sby -f -j $(FORMAL_JOBS) regs.sby equal read_0 read_1 read_2 read_3 control_equal control_read mismatch > sby.log 2>&1 \
	  || { grep -E "summary|DONE|ERROR" sby.log; echo "mutant proof failed: u_regs.lookup_q"; exit 1; }
	@grep -E "summary: (successful|engine_0.*returned|  failed assertion|Elapsed clock)|DONE" $(FORMAL_BUILD)/regs/sby.log
