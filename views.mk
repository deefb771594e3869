# Hand-off views

VIEWS_DIR ?= build/views
VIEWS_DB ?= $(RESULTS)/6_final.odb
VIEWS_CORNERS := SS TT FF
VIEWS_CONSTRAINTS = $(VIEWS_DIR)/constraints
VIEWS_FILES = $(addprefix $(VIEWS_DIR)/dinant_dmp,.gds .lef .v .sdc $(VIEWS_CORNERS:%=_%.lib) $(VIEWS_CORNERS:%=_%.spef))

# Keep the including Makefile's default goal
views_default_goal := $(.DEFAULT_GOAL)

.PHONY: views
.DELETE_ON_ERROR:

# List every view and fail on a missing or empty one
views: $(VIEWS_DIR)/check.txt
	@for view in $(VIEWS_FILES); do \
		test -s $$view || { echo "views: $$view is missing or empty"; echo "views: FAIL"; exit 1; }; \
		echo "views: $$(stat -c %s $$view) bytes in $$view"; \
	done
	@echo "views: PASS"

# Run the view script and print its progress
# The arguments are the session's name, the views that it writes and its corner, if any.
define views_session
	@mkdir -p $(VIEWS_DIR)
	@echo "views: $(1) session started"
	@start=$$(date +%s); \
	VIEWS_WRITE="$(2)" $(if $(3),VIEWS_CORNER=$(3)) VIEWS_DB=$(VIEWS_DB) VIEWS_DIR=$(VIEWS_DIR) \
		VIEWS_SDC=$(VIEWS_CONSTRAINTS)/func.sdc PLATFORM_DIR=$(PLATFORM_DIR) $(VIEWS_COMMAND) > $(VIEWS_DIR)/$(1).log 2>&1 \
		|| { tail -20 $(VIEWS_DIR)/$(1).log; echo "views: $(1) session failed, see $(VIEWS_DIR)/$(1).log"; exit 1; }; \
	grep '^views:' $(VIEWS_DIR)/$(1).log; \
	echo "views: $(1) session took $$(( $$(date +%s) - start )) s"
endef

# Copy the layout
$(VIEWS_DIR)/dinant_dmp.gds: $(FINAL_DIR)/dinant_dmp.def
	@mkdir -p $(@D)
	@echo "views: copying the GDS"
	cp $(FINAL_DIR)/dinant_dmp.gds $@

# Copy the constraints without the input driving cell
# The driving cell is a slow-corner cell, and the timing model counts it into every arc, so the models and the
# SDC for the top come from copies without it.
$(VIEWS_CONSTRAINTS)/interfaces.sdc: constraints/interfaces.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	@! grep -n set_driving_cell $@ || { echo "views: set_driving_cell is left in $@"; false; }
$(VIEWS_CONSTRAINTS)/func.sdc: constraints/func.sdc $(VIEWS_CONSTRAINTS)/interfaces.sdc
	sed 's|^source constraints/interfaces.sdc$$|source $(VIEWS_CONSTRAINTS)/interfaces.sdc|' $< > $@
	@grep -q '^source $(VIEWS_CONSTRAINTS)/interfaces.sdc$$' $@ || { echo "views: $@ does not source the copy"; false; }

# Write the abstract and netlist
$(VIEWS_DIR)/dinant_dmp.lef $(VIEWS_DIR)/dinant_dmp.v &: $(FINAL_DIR)/dinant_dmp.def flow/views.tcl tools/views.mk
	$(call views_session,layout,lef netlist)

# Write the parasitics, model and constraints at SS
VIEWS_CORNER_INPUTS = $(FINAL_DIR)/dinant_dmp.def $(VIEWS_CONSTRAINTS)/func.sdc flow/views.tcl tools/views.mk
$(VIEWS_DIR)/dinant_dmp_SS.spef $(VIEWS_DIR)/dinant_dmp_SS.lib $(VIEWS_DIR)/dinant_dmp.sdc &: $(VIEWS_CORNER_INPUTS)
	$(call views_session,SS,liberty sdc,SS)

# Write the parasitics and model at TT and FF
$(VIEWS_DIR)/dinant_dmp_%.spef $(VIEWS_DIR)/dinant_dmp_%.lib: $(VIEWS_CORNER_INPUTS)
	$(call views_session,$*,liberty,$*)

# Read each model beside the abstract
# A model that took another corner's delays shows it in its clock-to-output, so the arc must shrink from SS to TT
# to FF, late and early.
$(VIEWS_DIR)/check.txt: $(VIEWS_FILES) scripts/views_check.tcl
	@rm -f $(VIEWS_CORNERS:%=$(VIEWS_DIR)/check_%.txt)
	@for corner in $(VIEWS_CORNERS); do \
		VIEWS_CORNER=$$corner VIEWS_DIR=$(VIEWS_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
			openroad -no_init -threads $(VIEWS_THREADS) -exit scripts/views_check.tcl > $(VIEWS_DIR)/check_$$corner.log 2>&1 \
			&& status=0 || status=$$?; \
		grep '^views check' $(VIEWS_DIR)/check_$$corner.log || true; \
		test $$status -eq 0 || { tail -5 $(VIEWS_DIR)/check_$$corner.log; echo "views check: openroad exited $$status"; exit 1; }; \
	done
	@cat $(VIEWS_CORNERS:%=$(VIEWS_DIR)/check_%.txt) | awk ' \
		NF != 4 { print "views check: unparsed record: " $$0; bad = 1; next } \
		NR > 1 && !($$3 < late && $$4 < early) { print "views check: " $$1 " is not faster than " corner; bad = 1 } \
		{ corner = $$1; late = $$3; early = $$4 } \
		END { if (NR != $(words $(VIEWS_CORNERS)) || bad) { print "views check: FAIL"; exit 1 } }'
	@{ echo "corner pins late_ps early_ps"; cat $(VIEWS_CORNERS:%=$(VIEWS_DIR)/check_%.txt); } > $@
	@echo "views check: clock-to-output of tx_valid[0] falls from SS to FF"

.DEFAULT_GOAL := $(views_default_goal)
