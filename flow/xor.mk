# Layer XOR of the ECO against the base

XOR_BASE ?= build/flow/fdu.gds
XOR_ECO ?= build/eco/flow/fdu.gds
XOR_OUT ?= build/eco/xor
XOR_THREADS ?= 4

# The SRAM macros' own layout carries 235/4 (in RM_IHPSG13_1P_COLCTRL2 and
# RSC_IHPSG13_CDLYX1), which the kit's layer table does not name. It is
# allowed unnamed and still compared, as a base layer that must not differ.
XOR_UNNAMED ?= 235/4
XOR_OPTIONS = --threads $(XOR_THREADS) $(foreach layer,$(XOR_UNNAMED),--unnamed $(layer))

.PHONY: eco-xor eco-xor-selftest

# Compare the ECO with the base, where only metal and via layers may
# differ. The files are not prerequisites, so this never starts a flow stage.
eco-xor:
	@mkdir -p $(XOR_OUT)
	set -o pipefail; $(PYTHON_EXE) scripts/gds_xor.py $(XOR_OPTIONS) --output $(XOR_OUT) $(XOR_BASE) $(XOR_ECO) fdu 2>&1 | tee $(XOR_OUT)/xor.log

# Show the XOR failing on a moved cell and passing on an unchanged file
eco-xor-selftest:
	@mkdir -p $(XOR_OUT)
	set -o pipefail; $(PYTHON_EXE) scripts/gds_xor.py $(XOR_OPTIONS) --self-test $(XOR_BASE) fdu 2>&1 | tee $(XOR_OUT)/selftest.log
