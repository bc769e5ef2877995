# ECO revision: patched copy, cases, bench and reference trace

ECO_BUILD := build/eco
ECO_TB_BUILD := $(ECO_BUILD)/tb
ECO_CASES := $(ECO_BUILD)/tests/cases
ECO_DESIGN := designs/fdu_eco.json
ECO_TRACE_DIR := tests/cases/eco
ECO_TRACE_TEXT := $(ECO_TRACE_DIR)/trace_eco.txt
ECO_TRACE_HEX := $(ECO_TRACE_DIR)/workload.trace.hex
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_SOURCES = $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.mk tb/*.py model/*.py tests/*.py))
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["files"]))')
ECO_TB_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_DESIGN)"))["bench"]["files"]))')
ECO_TB_FLAGS = $(TB_COMMON_FLAGS) -I$(ECO_BUILD)/rtl --Mdir $(ECO_TB_BUILD)/obj -o fdu_tb
ECO_TB_PROGRAM := $(ECO_TB_BUILD)/obj/fdu_tb

.PHONY: eco-src eco-cases eco-bench eco-bench-build eco-trace eco-trace-check eco-trace-check-fault eco-trace-bench-fault \
	eco-check-fault eco-bench-check-fault eco-function

# Copy the base sources and apply the ECO patches, again only when an input's content changes
# Fuzz is off, a patch that looks applied is not reversed, and no reject file may remain, so a patch that no
# longer fits stops the build.
eco-src:
	@mkdir -p $(ECO_BUILD)
	@hash=$$(sha256sum $(ECO_SOURCES) $(ECO_PATCHES) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_BUILD)/rtl/fdu.sv ] && [ "$$hash" = "$$(cat $(ECO_BUILD)/sources.sha256 2>/dev/null)" ]; then \
	  echo "eco sources are up to date"; \
	else \
	  echo "copying the base sources into $(ECO_BUILD)"; \
	  rm -f $(ECO_BUILD)/sources.sha256; \
	  rm -rf $(ECO_BUILD)/stage; \
	  mkdir -p $(ECO_BUILD)/stage/tests; \
	  cp -r rtl tb model $(ECO_BUILD)/stage/; \
	  cp tests/*.py $(ECO_BUILD)/stage/tests/; \
	  for patch_file in $(ECO_PATCHES); do \
	    echo "applying $$patch_file"; \
	    patch -d $(ECO_BUILD)/stage -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch_file \
	      || { echo "eco-src: $$patch_file does not apply"; exit 1; }; \
	  done; \
	  if [ -n "$$(find $(ECO_BUILD)/stage -name '*.rej' -o -name '*.orig')" ]; then echo "eco-src: a patch left reject files"; exit 1; fi; \
	  rm -rf $(ECO_BUILD)/rtl $(ECO_BUILD)/model; \
	  mkdir -p $(ECO_TB_BUILD) $(ECO_BUILD)/tests; \
	  rm -f $(ECO_TB_BUILD)/*.sv $(ECO_TB_BUILD)/*.mk $(ECO_TB_BUILD)/*.py $(ECO_BUILD)/tests/*.py; \
	  mv $(ECO_BUILD)/stage/rtl $(ECO_BUILD)/stage/model $(ECO_BUILD)/; \
	  mv $(ECO_BUILD)/stage/tb/* $(ECO_TB_BUILD)/; \
	  mv $(ECO_BUILD)/stage/tests/*.py $(ECO_BUILD)/tests/; \
	  rm -rf $(ECO_BUILD)/stage; \
	  echo "$$hash" > $(ECO_BUILD)/sources.sha256; \
	fi

# Generate the ECO cases with the patched generator, again only when the copy's model changes
eco-cases: eco-src
	@hash=$$(cat $(ECO_BUILD)/model/*.py | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_CASES)/workload.program.hex ] && [ "$$hash" = "$$(cat $(ECO_CASES)/model.sha256 2>/dev/null)" ]; then \
	  echo "eco cases are up to date"; \
	else \
	  rm -f $(ECO_CASES)/model.sha256; \
	  python3 $(ECO_BUILD)/model/gen_cases.py; \
	  echo "$$hash" > $(ECO_CASES)/model.sha256; \
	fi

# Rebuild the ECO bench when the content of its inputs changes
eco-bench-build: eco-src
	@mkdir -p $(ECO_TB_BUILD)
	@hash=$$(echo "$(ECO_TB_FLAGS)" | cat - $(ECO_RTL) $(ECO_TB_FILES) $(TB_MODELS) | sha256sum | cut -d' ' -f1); \
	if [ -x $(ECO_TB_PROGRAM) ] && [ "$$hash" = "$$(cat $(ECO_TB_BUILD)/inputs.sha256 2>/dev/null)" ]; then \
	  echo "eco bench build is up to date"; \
	else \
	  echo "building the eco bench with Verilator"; \
	  rm -f $(ECO_TB_BUILD)/inputs.sha256; \
	  verilator $(ECO_TB_FLAGS) $(TB_MODELS) $(ECO_RTL) $(ECO_TB_FILES) > $(ECO_TB_BUILD)/build.log 2>&1 \
	    || { grep -m 5 '%Error' $(ECO_TB_BUILD)/build.log; echo "eco bench build failed, see $(ECO_TB_BUILD)/build.log"; exit 1; }; \
	  echo "$$hash" > $(ECO_TB_BUILD)/inputs.sha256; \
	fi

# Every run of the ECO design, each ending in BENCH PASS
eco-bench: eco-cases eco-bench-build
	@python3 -c 'import json; print("\n".join(json.load(open("$(ECO_DESIGN)"))["bench"]["plusargs"]))' > $(ECO_TB_BUILD)/runs.txt
	@status=0; \
	while read -r arguments; do \
	  name=$$(echo "$$arguments" | sed 's/^+//; s/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(ECO_TB_PROGRAM) $$arguments +period_ns=$(TB_PERIOD) > $(ECO_TB_BUILD)/$$name.log 2>&1 || true; \
	  seconds=$$(echo "$$(date +%s.%N) - $$start" | bc); \
	  verdict=$$(grep -v '^- ' $(ECO_TB_BUILD)/$$name.log | tail -n 1); \
	  if [ "$$verdict" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(ECO_TB_BUILD)/$$name.log; then \
	    printf '%-24s %6.2f s  BENCH PASS\n' "$$name" "$$seconds"; \
	  else \
	    printf '%-24s %6.2f s  %s\n' "$$name" "$$seconds" "$$(grep -m 1 'BENCH FAIL' $(ECO_TB_BUILD)/$$name.log || echo "$$verdict")"; \
	    status=1; \
	  fi; \
	  grep '^FIGURE' $(ECO_TB_BUILD)/$$name.log || true; \
	done < $(ECO_TB_BUILD)/runs.txt; \
	exit $$status

# ECO reference port trace: the workload run of the first ECO RTL that passes, in both forms
# A trace that exists is the reference, so it is written again only with ECO_TRACE_NEW=1.
ECO_TRACE_NEW ?= 0
ECO_TRACE_RTL = base RTL tree $$(git rev-parse --short HEAD:rtl) with eco/rtl.patch sha256 $$(sha256sum eco/rtl.patch | cut -c1-12)
eco-trace: eco-cases eco-bench-build
	@if [ -f $(ECO_TRACE_TEXT) ] && [ "$(ECO_TRACE_NEW)" != 1 ]; then \
	  echo "eco-trace: $(ECO_TRACE_TEXT) is the ECO's reference; set ECO_TRACE_NEW=1 to write it again"; exit 1; fi
	@if [ -n "$$(git status --porcelain rtl)" ]; then echo "eco-trace: rtl/ differs from the commit"; exit 1; fi
	@mkdir -p $(ECO_TRACE_DIR)
	@echo "tracing the ECO workload run"
	@$(ECO_TB_PROGRAM) +test=workload +trace +trace_reference=none +period_ns=$(TB_PERIOD) > $(ECO_TB_BUILD)/trace_run.log 2>&1 || true
	@grep -q '^BENCH PASS' $(ECO_TB_BUILD)/trace_run.log || { echo "the ECO workload run failed, see $(ECO_TB_BUILD)/trace_run.log"; exit 1; }
	@{ echo "# Generated by make eco-trace (workload run of the ECO RTL, $(ECO_TRACE_RTL), +test=workload +trace +period_ns=$(TB_PERIOD)); do not edit"; \
	  echo "# TRACE C core_cycle elem_ready scan_out / TRACE O out_cycle beam_valid beam_last beam_data"; \
	  grep '^TRACE ' $(ECO_TB_BUILD)/trace_run.log; } > $(ECO_TRACE_TEXT)
	@echo "wrote $(ECO_TRACE_TEXT) ($$(grep -c '^TRACE ' $(ECO_TRACE_TEXT)) port changes)"
	@python3 $(ECO_BUILD)/tests/trace_reference.py $(ECO_TRACE_TEXT) $(ECO_TRACE_HEX) "(make eco-trace) from $(ECO_TRACE_TEXT)"

# The ECO RTL must repeat the ECO reference trace
eco-trace-check: eco-cases eco-bench-build
	@echo "tracing the ECO workload run"
	@$(ECO_TB_PROGRAM) +test=workload +trace +trace_reference=none +period_ns=$(TB_PERIOD) > $(ECO_TB_BUILD)/trace_run.log 2>&1 || true
	@grep -q '^BENCH PASS' $(ECO_TB_BUILD)/trace_run.log || { echo "the ECO workload run failed, see $(ECO_TB_BUILD)/trace_run.log"; exit 1; }
	@python3 tb/trace_compare.py $(ECO_TRACE_TEXT) $(ECO_TB_BUILD)/trace_run.log

# The comparison must fail on an ECO trace with one value changed
eco-trace-check-fault:
	@mkdir -p $(ECO_TB_BUILD)
	@awk 'BEGIN { changed = 0 } /^TRACE O/ && !changed && ++seen == 500 { $$6 = "deadbeef"; changed = 1 } { print }' \
	  $(ECO_TRACE_TEXT) > $(ECO_TB_BUILD)/trace_fault.txt
	@cmp -s $(ECO_TRACE_TEXT) $(ECO_TB_BUILD)/trace_fault.txt && { echo "ECO TRACE FAULT CHECK FAIL: the trace was not altered"; exit 1; } || true
	@if python3 tb/trace_compare.py $(ECO_TRACE_TEXT) $(ECO_TB_BUILD)/trace_fault.txt; then \
	  echo "ECO TRACE FAULT CHECK FAIL: an altered trace passed"; exit 1; \
	else \
	  echo "ECO TRACE FAULT CHECK PASS: the altered trace was caught"; \
	fi

# The ECO workload run must fail on a reference trace with one beam_valid change a cycle late
eco-trace-bench-fault: eco-cases eco-bench-build
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); \
	  index = [i for i, line in enumerate(lines) if line.startswith("2")][700]; \
	  lines[index] = "%s%08x%s" % (lines[index][:1], int(lines[index][1:9], 16) + 1, lines[index][9:]); \
	  open(sys.argv[2], "w").write("\n".join(lines) + "\n")' $(ECO_TRACE_HEX) $(ECO_TB_BUILD)/trace_fault.hex
	@cmp -s $(ECO_TRACE_HEX) $(ECO_TB_BUILD)/trace_fault.hex && { echo "ECO TRACE BENCH FAULT FAIL: the reference was not altered"; exit 1; } || true
	@echo "running the ECO workload against a reference with one change moved by a cycle"
	@$(ECO_TB_PROGRAM) +test=workload +trace_reference=$(ECO_TB_BUILD)/trace_fault.hex +period_ns=$(TB_PERIOD) > $(ECO_TB_BUILD)/trace_fault.log 2>&1 || true
	@if grep -q 'BENCH FAIL: port trace differs from the reference' $(ECO_TB_BUILD)/trace_fault.log; then \
	  grep -m 1 'BENCH FAIL' $(ECO_TB_BUILD)/trace_fault.log; \
	  echo "ECO TRACE BENCH FAULT PASS: the moved change was caught"; \
	else \
	  tail -n 3 $(ECO_TB_BUILD)/trace_fault.log; echo "ECO TRACE BENCH FAULT FAIL: the moved change passed"; exit 1; \
	fi

# Each check that the ECO bench adds must fail on a bad input
ECO_FAULT_BUILD := $(ECO_BUILD)/fault
ECO_FAULT_RTL = $(patsubst $(ECO_BUILD)/rtl/%,$(ECO_FAULT_BUILD)/rtl/%,$(ECO_RTL))
define eco_fault_run
	@$(2) +test=$(1) +period_ns=$(TB_PERIOD) > $(ECO_FAULT_BUILD)/$(1).log 2>&1 || true
	@if grep -q 'BENCH FAIL: .*$(3)' $(ECO_FAULT_BUILD)/$(1).log; then \
	  grep -m 1 'BENCH FAIL' $(ECO_FAULT_BUILD)/$(1).log; \
	  echo "ECO CHECK FAULT PASS: $(4) was caught"; \
	else \
	  grep -v '^TRACE' $(ECO_FAULT_BUILD)/$(1).log | tail -n 3; echo "ECO CHECK FAULT FAIL: $(4) passed"; exit 1; \
	fi
endef

eco-check-fault: eco-cases eco-bench-build
	@rm -rf $(ECO_FAULT_BUILD)
	@mkdir -p $(ECO_FAULT_BUILD)
	@cp -r $(ECO_BUILD)/rtl $(ECO_FAULT_BUILD)/

# Group check, with a word for element 0 of the group being started written without the read of it again
	@sed -i 's/assign weight_reread = early_rewrite & ~scan_en;/assign weight_reread = 1'"'"'b0;/' \
	  $(ECO_FAULT_BUILD)/rtl/fdu_advance.sv
	@cmp -s $(ECO_BUILD)/rtl/fdu_advance.sv $(ECO_FAULT_BUILD)/rtl/fdu_advance.sv \
	  && { echo "ECO CHECK FAULT FAIL: the element 0 rule was not removed"; exit 1; } || true
	@diff $(ECO_BUILD)/rtl/fdu_advance.sv $(ECO_FAULT_BUILD)/rtl/fdu_advance.sv || true
	@echo "building the eco bench on the faulted RTL"
	@verilator $(TB_COMMON_FLAGS) -I$(ECO_FAULT_BUILD)/rtl --Mdir $(ECO_FAULT_BUILD)/obj -o fdu_tb $(TB_MODELS) \
	  $(ECO_FAULT_RTL) $(ECO_TB_FILES) > $(ECO_FAULT_BUILD)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(ECO_FAULT_BUILD)/build.log; echo "ECO CHECK FAULT FAIL: the faulted bench does not build"; exit 1; }
	$(call eco_fault_run,weights,$(ECO_FAULT_BUILD)/obj/fdu_tb,mix weight sets,a word for element 0 written as its group starts)

# Back-pressure check, on a case that expects it where the specification allows none
	@python3 $(ECO_BUILD)/tests/case_faults.py held $(ECO_CASES) weights fault_held
	$(call eco_fault_run,fault_held,$(ECO_TB_PROGRAM),never held back,a case without back-pressure)

# Slot window, on a case that counts the words that the idle lanes take at one every two cycles
	@python3 $(ECO_BUILD)/tests/case_faults.py window $(ECO_CASES) weights fault_window
	$(call eco_fault_run,fault_window,$(ECO_TB_PROGRAM),more than one write in each weight group allows,words faster than one a group)

# The new weight word and reply position checks must fail on the ECO RTL of commit 60e2755, whose slot logic leaves
# a word written before a frame out of that frame's group 0 when the lanes stall at the end of the frame before
ECO_RELEASE_BUILD := $(ECO_BUILD)/release
ECO_RELEASE_RTL = $(patsubst $(ECO_BUILD)/rtl/%,$(ECO_RELEASE_BUILD)/rtl/%,$(ECO_RTL))
define eco_release_run
	@$(ECO_RELEASE_BUILD)/obj/fdu_tb +test=$(1) +period_ns=$(TB_PERIOD) > $(ECO_RELEASE_BUILD)/$(1).log 2>&1 || true
	@if grep -q 'BENCH FAIL: .*$(2)' $(ECO_RELEASE_BUILD)/$(1).log; then \
	  grep -m 1 'BENCH FAIL' $(ECO_RELEASE_BUILD)/$(1).log; \
	  echo "ECO BENCH CHECK FAULT PASS: $(3) was caught"; \
	else \
	  grep -v '^TRACE' $(ECO_RELEASE_BUILD)/$(1).log | tail -n 3; echo "ECO BENCH CHECK FAULT FAIL: $(3) passed"; exit 1; \
	fi
endef

eco-bench-check-fault: eco-cases eco-bench-build
	@rm -rf $(ECO_RELEASE_BUILD)
	@mkdir -p $(ECO_RELEASE_BUILD)
	@git archive $(FAULT_RELEASE) rtl eco/rtl.patch | tar -x -C $(ECO_RELEASE_BUILD)
	@patch -d $(ECO_RELEASE_BUILD) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $(ECO_RELEASE_BUILD)/eco/rtl.patch \
	  > $(ECO_RELEASE_BUILD)/patch.log || { cat $(ECO_RELEASE_BUILD)/patch.log; echo "eco/rtl.patch of $(FAULT_RELEASE) does not apply"; exit 1; }
	@echo "building the eco bench with the ECO RTL of $(FAULT_RELEASE)"
	@verilator $(TB_COMMON_FLAGS) -I$(ECO_RELEASE_BUILD)/rtl --Mdir $(ECO_RELEASE_BUILD)/obj -o fdu_tb $(TB_MODELS) \
	  $(ECO_RELEASE_RTL) $(ECO_TB_FILES) > $(ECO_RELEASE_BUILD)/build.log 2>&1 \
	  || { grep -m 5 '%Error' $(ECO_RELEASE_BUILD)/build.log; echo "ECO BENCH CHECK FAULT FAIL: the bench does not build"; exit 1; }
	@echo "running stall_weights and reply_order on the ECO RTL of $(FAULT_RELEASE)"
	$(call eco_release_run,stall_weights,uses the old weight,a weight word left out of its frame)
	$(call eco_release_run,reply_order,after the wrong beam packet,a held-back reply)

# Sign-off's function checks on the ECO copy
eco-function: eco-cases
	signoff run signoff/fdu_eco.toml --only lock,design,bench,coverage,mutants --out build/signoff/eco-function -j $(THREADS)
