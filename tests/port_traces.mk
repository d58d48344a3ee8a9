# Port traces: the bench's PORTHASH lines on the current RTL against those on the RTL of a
# reference commit, for every run of the bench list in design.json. The bad targets run the
# comparison on damaged copies of the RTL and pass only when it fails: the gate of lane stage S3
# opens a cycle late, which changes pixel values, and a lane's queue counts full two entries early,
# which changes only the cycles in which words leave, so the bench passes and only the hashes differ.

# the top-level bench built in Verilator on the RTL of a given folder, as the sign-off builds it
VERILATOR ?= verilator
PORT_TRACE_THREADS ?= 4

# PORT_TRACE_RTL: folder with the design's .sv files; PORT_TRACE_OBJ: build folder, bench in it
PORT_TRACE_SOURCES = $(PORT_TRACE_RTL)/sfa_pkg.sv $(filter-out %/sfa_pkg.sv,$(sort $(wildcard $(PORT_TRACE_RTL)/*.sv)))

.PHONY: port-trace-bench
port-trace-bench:
	@test -n "$(PORT_TRACE_RTL)" -a -n "$(PORT_TRACE_OBJ)" -a -f "$(PORT_TRACE_RTL)/zunyite_sfa.sv" || \
		{ echo "FAIL port-trace-bench: PORT_TRACE_RTL and PORT_TRACE_OBJ must name an RTL folder and a build folder"; exit 1; }
	@mkdir -p $(PORT_TRACE_OBJ)
	@$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
		-Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique -j $(PORT_TRACE_THREADS) \
		--Mdir $(PORT_TRACE_OBJ) --top-module zunyite_sfa_tb -o bench \
		sim/fakeram_256x128.v sim/ICGx1_ASAP7_75t_R.sv $(PORT_TRACE_SOURCES) tb/zunyite_sfa_tb.sv \
		> $(PORT_TRACE_OBJ)/build.log 2>&1 || { echo "FAIL port-trace-bench: the build failed, see $(PORT_TRACE_OBJ)/build.log"; exit 1; }

PORT_TRACE_REF ?= 6fd40ea
PORT_TRACE_DIR ?= build/port_traces
PORT_TRACE_JOBS ?= 4

PORT_TRACE_DAMAGE_gate := -e '/u_s3_gate/,/gclk/s/\.enable  \(valid_q\[2\]\),/.enable  (valid_q[3]),/'
PORT_TRACE_DAMAGE_timing := -e "s/>= COUNT_W'\(QUEUE_DEPTH\);/>= COUNT_W'(QUEUE_DEPTH - 2);/"
PORT_TRACE_EXPECT_gate := ^FAIL .*did not pass
PORT_TRACE_EXPECT_timing := ^FAIL .*: PORTHASH

.PHONY: port-traces port-traces-bad port-traces-bad-gate port-traces-bad-timing

port-traces:
	@scripts/compare_port_traces.sh -j $(PORT_TRACE_JOBS) $(PORT_TRACE_REF) rtl $(PORT_TRACE_DIR) current

port-traces-bad: port-traces-bad-gate port-traces-bad-timing

port-traces-bad-gate port-traces-bad-timing: port-traces-bad-%:
	@rm -rf $(PORT_TRACE_DIR)/$*/rtl
	@mkdir -p $(PORT_TRACE_DIR)/$*
	@cp -r rtl $(PORT_TRACE_DIR)/$*/rtl
	@sed -i -E $(PORT_TRACE_DAMAGE_$*) $(PORT_TRACE_DIR)/$*/rtl/sfa_lane.sv
	@! cmp -s rtl/sfa_lane.sv $(PORT_TRACE_DIR)/$*/rtl/sfa_lane.sv || { echo "FAIL $@: the damage did not apply"; exit 1; }
	@scripts/compare_port_traces.sh -j $(PORT_TRACE_JOBS) $(PORT_TRACE_REF) $(PORT_TRACE_DIR)/$*/rtl $(PORT_TRACE_DIR) $* \
		> $(PORT_TRACE_DIR)/$*.log 2>&1; status=$$?; grep '^FAIL' $(PORT_TRACE_DIR)/$*.log; \
		if [ $$status -ne 0 ] && grep -q '^FAIL port traces' $(PORT_TRACE_DIR)/$*.log \
		&& grep -q -E '$(PORT_TRACE_EXPECT_$*)' $(PORT_TRACE_DIR)/$*.log; then \
		echo "PASS $@: the comparison failed on the damaged copy"; else echo "FAIL $@: the comparison did not fail as expected"; exit 1; fi
