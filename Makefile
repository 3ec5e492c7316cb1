# nandina-fexp build and test
PYTHON ?= python3
MODEL = PYTHONPATH=model $(PYTHON)
CACHED = $(PYTHON) tools/cached.py
RTL = rtl/core rtl/asic rtl/fpga
SEEDS ?= 1 2 3 4

.PHONY: test docs lint model-test images rom-check unit engine-test subsys-test fpga-unit sdram-model sim-top pins harness \
        synth pack mutants mutant-cases report-check \
        mutants-all pnr ooc ooc-bridge delay-probe full full-trace memtest-full engine-plants model parser-equiv bridge-equiv \
        seq-equiv coverage xcheck gate release clean

# continuous integration
test: docs lint model-test images rom-check unit engine-test subsys-test fpga-unit sdram-model sim-top pins harness \
      synth pack mutants mutant-cases report-check

docs:
	$(PYTHON) tools/check_docs.py doc/*.rst

lint:
	$(CACHED) lint --in $(RTL) tools/lint.sh tools/lint.vlt -- sh tools/lint.sh

model-test: images
	$(MODEL) -m unittest discover -s model/tests
	$(MODEL) -m fexp.cli selftest
	$(MODEL) -m fexp.ucode.check --quick

images:
	$(CACHED) images --in model/fexp --out build/ucode/full.hex -- \
	  sh -c '$(MODEL) -m fexp.ucode --out build/ucode'

rom-check:
	mkdir -p build/model
	$(MODEL) -m fexp.cli rom --out build/model/rom_init.hex
	cmp build/model/rom_init.hex rtl/core/rom_init.hex

unit:
	$(CACHED) unit-mul --in rtl/core rtl/asic/mul17x17_reg.sv tb/unit/mul_lane -- sh tb/unit/mul_lane/run.sh
	$(CACHED) unit-add --in rtl/core tb/unit/add_lane -- sh tb/unit/add_lane/run.sh
	$(CACHED) unit-inv --in rtl/core tb/unit/inverter -- sh tb/unit/inverter/run.sh
	$(CACHED) unit-store --in rtl/core/fexp_pkg.sv rtl/core/fexp_store.sv rtl/core/parity_gen.sv rtl/asic/sram_1r1w.sv \
	  rtl/fpga/wrappers/sram_1r1w.sv tb/unit/store -- sh tb/unit/store/run.sh
	$(CACHED) unit-parity --in rtl/core/parity_gen.sv rtl/core/parity_check.sv tb/unit/parity -- sh tb/unit/parity/run.sh

engine-test: images
	$(CACHED) engine-test --in rtl/core rtl/asic tb/engine model/fexp build/ucode -- sh tb/engine/run.sh

subsys-test:
	$(CACHED) subsys-test --in rtl/core rtl/asic tb/subsys -- sh tb/subsys/run.sh
	$(CACHED) subsys-inject --in rtl/core rtl/asic rtl/fpga/wrappers tb/subsys/inject_timing.sh \
	  tb/subsys/inject_timing.py tb/subsys/tb_inject_timing.sv tests/cases/inject_timing model/fexp -- bash tb/subsys/inject_timing.sh

fpga-unit:
	$(CACHED) fpga-unit --in rtl/core rtl/fpga tb/fpga_unit tb/sdram model/fexp -- sh tb/fpga_unit/run.sh

sdram-model:
	$(CACHED) sdram-model --in tb/sdram rtl/fpga/sdram_pkg.sv -- sh tb/sdram/run.sh

sim-top: images
	$(CACHED) sim-top --in $(RTL) tb/top tb/sdram/sdram_model.sv tb/sdram/sdram_board_model.sv model/fexp tests/cases build/ucode -- \
	  sh tb/top/run.sh $(SCENARIO)

pins:
	$(PYTHON) tools/check_pins.py --top rtl/fpga/nandina_fexp_top.sv fpga/pins.lpf fpga/timing.lpf
	mkdir -p build/pins
	$(PYTHON) tools/pinplan.py --out build/pins/pins.lpf
	cmp build/pins/pins.lpf fpga/pins.lpf
	grep -qx 'FREQUENCY PORT "clk_osc" 25 MHZ;' fpga/timing.lpf
	grep -qx 'FREQUENCY PORT "usb_clk" 100 MHZ;' fpga/timing.lpf

harness:
	$(PYTHON) tools/check_harness.py --out build/harness

synth:
	$(CACHED) synth --in rtl/core rtl/fpga fpga/flow/synth.sh tools/unit_utilization.py \
	  --out build/synth/top.json -- sh fpga/flow/synth.sh build/synth

pack: synth
	$(CACHED) pack --in build/synth/top.json fpga/pins.lpf fpga/timing.lpf fpga/flow/pack.sh -- \
	  sh fpga/flow/pack.sh build/synth

# planted faults in CI: every row of the SDRAM calibration and memory test, a constraint row, the SDRAM
# controller's spacing row and one row of each earlier group; mutants-all runs the whole table (make release)
CI_MUTANTS = m02 m06 m34 m53 m54 m61 m64 m66 m71 m74 m76 m78 m79 m80

mutants: images
	$(PYTHON) tools/mutants.py run tests/mutants.tsv $(CI_MUTANTS)

mutants-all: images
	$(PYTHON) tools/mutants.py run tests/mutants.tsv

# the runner must tell a copy that does not build from a check that fails
mutant-cases: images
	mkdir -p build/mutants
	$(PYTHON) tools/mutants.py run tests/cases/mutants_unbuilt.tsv > build/mutants/cases.txt 2>&1; \
	  status=$$?; cat build/mutants/cases.txt; test $$status -eq 1
	grep -q "^x01 .*: UNBUILT (lint: %Warning-WIDTH" build/mutants/cases.txt
	grep -q "^x02 .*: UNBUILT (lint: ERROR: Design elaboration failed" build/mutants/cases.txt
	grep -q "^x03 .*: UNBUILT (the check's own build: crc: BUILD FAILED" build/mutants/cases.txt
	grep -q "^x04 .*: killed" build/mutants/cases.txt
	grep -q "^x05 .*: UNBUILT (nextpnr: ERROR: Cell .* cannot be bound" build/mutants/cases.txt
	grep -q "^x06 .*: UNBUILT (nextpnr: ERROR: .*incompatible IO voltages" build/mutants/cases.txt
	grep -q "^x07 .*: ERROR (the check could not run" build/mutants/cases.txt
	grep -q "^x08 .*: killed" build/mutants/cases.txt

report-check:
	sh tools/report_check.sh build/report_check

# full-size runs, outside continuous integration
pnr: synth
	for seed in $(SEEDS); do sh fpga/flow/pnr.sh build/synth $$seed > build/synth/pnr-$$seed.out 2>&1 & done; \
	  wait; status=0; for seed in $(SEEDS); do echo "seed $$seed"; cat build/synth/pnr-$$seed.out; \
	  grep -q "timing: met" build/synth/pnr-$$seed.out || status=1; done; exit $$status

ooc:
	sh fpga/flow/ooc_all.sh build/ooc

ooc-bridge:
	sh fpga/flow/ooc_all.sh build/ooc bridge

# the DQ delay cell, its input register and the SDRAM clock phase in a routed and packed probe
delay-probe:
	sh fpga/flow/delay_probe.sh build/delay_probe

full: images
	sh tb/engine/full.sh
	BUILD_DIR=$(CURDIR)/build/full-top CXX_OPT=-Os CASES=ci_full \
	  TB_ARGS="+job_timeout_us=30000 +timeout_us=40000" sh tb/top/run.sh jobs

full-trace: images
	BUILD_DIR=$(CURDIR)/build/full-trace CXX_OPT=-Os CASES="full_random full_special" RUN_TIMEOUT=7200 \
	  TB_ARGS="+job_timeout_us=60000 +timeout_us=150000" sh tb/top/run.sh full_trace
	$(PYTHON) tools/trace_headroom.py tests/cases/trace_burst.log | grep -qx "headroom: FAIL, the queue can fill"
	$(PYTHON) tools/trace_headroom.py build/full-trace/full_trace/issue.0.log \
	  --ring build/full-trace/full_trace/full.frames \
	  $$(sed -n 's/.*trace full: .*decoding with //p' build/full-trace/full_trace.log) \
	  --peak $$(sed -n 's/.*trace encoder queue held at most \([0-9]*\) entries/\1/p' build/full-trace/full_trace.log)

memtest-full:
	sh tb/fpga_unit/memtest_full.sh build/memtest-full

engine-plants:
	sh tb/fpga_unit/engine_plants.sh

model:
	sh formal/murphi/run.sh build/murphi

parser-equiv:
	sh formal/parser_equiv/run.sh build/parser_equiv

bridge-equiv:
	sh formal/bridge_equiv/run.sh build/bridge_equiv

seq-equiv:
	sh formal/seq_equiv/run.sh build/seq_equiv

coverage: images
	sh tb/coverage/run.sh

xcheck:
	TB_ARGS=+link_ack=1 sh tb/xcheck/run.sh

gate: images
	sh tb/gate/run.sh

# every full-size run of one commit, from a clean checkout; figures in build/release/summary.txt
release:
	sh tools/release.sh build/release

clean:
	rm -rf build/*
