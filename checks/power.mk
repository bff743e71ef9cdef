# Power by kind of cell, and power at idle

# The tree that is measured: by default this project and its build folder.
# For an earlier release, give its source checkout and build tree, and the
# top that was delivered, for example POWER_SOURCE=../rel14src
# POWER_BUILD=../rel14src/build POWER_TOP=rxe_top_eco.
POWER_SOURCE ?= .
POWER_BUILD ?= build
POWER_RUNS ?= $(POWER_BUILD)/signoff
POWER_TOP ?= $(TOP_NAME)
POWER_OUT ?= build/power
POWER_THREADS ?= 2
IDLE_CYCLES ?= 2000
# The block's idle target, 55% of release 1.4's 211.80 and 238.01 mW (plan, section Power targets of release 1.5)
IDLE_MAX_MW ?= $(if $(GRADE_SUFFIX),130.9,116.5)
# --report-only reads the idle runs already in POWER_OUT and runs nothing
POWER_IDLE_FLAGS ?=

POWER_ENGINE_RUN := $(POWER_RUNS)/$(ENGINE_NAME)
POWER_TOP_RUN := $(POWER_RUNS)/$(POWER_TOP)
IDLE_ENGINE_REPORT := $(POWER_OUT)/idle/$(ENGINE_NAME)/run/report.json

idle_power = python3 scripts/idle_power.py $(1) --source $(POWER_SOURCE) --build $(POWER_BUILD) \
  --cycles $(IDLE_CYCLES) -j $(POWER_THREADS) --work $(POWER_OUT)/idle $(POWER_IDLE_FLAGS)

.PHONY: power-by-kind power-idle power-idle-engine power-idle-top

power-by-kind: ## sign-off power of the grade's partition and top by kind of cell and by unit
	python3 scripts/power_by_kind.py $(POWER_ENGINE_RUN) --root $(POWER_SOURCE) --config $(POWER_SOURCE)/$(ENGINE_CONFIG) \
	  --title "$(ENGINE_NAME), workload" --csv $(POWER_OUT)/kind/$(ENGINE_NAME).csv
	python3 scripts/power_by_kind.py $(POWER_TOP_RUN) --root $(POWER_SOURCE) --config $(POWER_SOURCE)/signoff/$(POWER_TOP).toml \
	  --block rxe_engine=$(POWER_ENGINE_RUN)/report.json --title "$(POWER_TOP), workload" --csv $(POWER_OUT)/kind/$(POWER_TOP).csv

# The top's run reads the partition's, so the two run one after the other
power-idle: ## power of the grade's partition and block at idle, tables loaded and no traffic
	$(MAKE) --no-print-directory power-idle-engine
	$(MAKE) --no-print-directory power-idle-top

power-idle-engine: ## power of the grade's partition at idle
	$(call idle_power,$(ENGINE_CONFIG)) --csv $(POWER_OUT)/kind/$(ENGINE_NAME)_idle.csv

# The top counts each partition with the partition's own idle figure
power-idle-top: ## power of the grade's top at idle, from the partition's idle run
	$(call idle_power,signoff/$(POWER_TOP).toml) --block rxe_engine=$(IDLE_ENGINE_REPORT) --max-mw $(IDLE_MAX_MW) \
	  --csv $(POWER_OUT)/kind/$(POWER_TOP)_idle.csv
