# Release views and picture

# Hand-off views of two builds compared by their checksums, and the
# comparison's own failure on an altered copy of VIEWS_A
VIEWS_A ?= $(HANDOFF_DIR)
VIEWS_B ?=
.PHONY: compare-views compare-views-selftest
compare-views:
	@test -n "$(VIEWS_B)" || { echo "compare-views: set VIEWS_B to the hand-off folder to compare with $(VIEWS_A)"; exit 1; }
	$(PYTHON_EXE) scripts/compare_views.py $(VIEWS_A) $(VIEWS_B)
compare-views-selftest:
	$(PYTHON_EXE) scripts/compare_views.py --self-test $(VIEWS_A)

# Placed cells by unit, the SRAM macros and the spare-cell islands
$(FLOW_DIR)/reports/release.png: $(FLOW_DIR)/fdu_final.odb flow/release_picture.py flow/release_render.py
	$(call run,release_picture,$(OPENROAD) -python flow/release_picture.py $(FLOW_DIR)/fdu_final.odb $(FLOW_DIR)/reports/release.json \
	    && $(PYTHON_EXE) flow/release_render.py $(FLOW_DIR)/reports/release.json $@)
.PHONY: release-picture
release-picture: $(FLOW_DIR)/reports/release.png
