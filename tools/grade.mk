# Rawlins-CW 1 GHz grade

GRADE_BUILD := $(CURDIR)/build/1ghz
GRADE_SDC := $(CURDIR)/constraints/cell_writer_1ghz_func.sdc
GRADE_CONFIG := $(CURDIR)/flow/config_1ghz.mk
GRADE_PERIOD := 1000

# Run a stage of the base flow in the grade's folder, with its constraints and settings
# The grade's constraints and settings read the base's, so both are hashed.
GRADE_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(GRADE_BUILD) FLOW_SDC=$(GRADE_SDC) \
  FLOW_SDC_FILES="$(GRADE_SDC) $(FLOW_SDC)" FLOW_CONFIG=$(GRADE_CONFIG) FLOW_SETTINGS_FILES="$(FLOW_CONFIG) $(GRADE_CONFIG)" \
  FLOW_PERIOD=$(GRADE_PERIOD) FLOW_REPORT_PERIODS=$(GRADE_PERIOD) HANDOFF=$(CURDIR)/build/handoff/1ghz \
  CHECKS_BUILD=$(CURDIR)/build/checks_1ghz CONFIG=signoff/cell_writer_1ghz.toml EARLY_OUT=$(CURDIR)/build/signoff/early_1ghz

# make 1ghz-synth, 1ghz-place, 1ghz-final, 1ghz-handoff, 1ghz-checks and so on
1ghz-%: FORCE
	$(GRADE_MAKE) $*
