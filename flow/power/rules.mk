# POWER SOURCES
# Feed points of both sign-off runs, read from the top's grid database: the bumps on the
# top's M9 straps, and for the partition the crossings of the top's M7 straps with the M6
# supply pins of one copy. The mirrored copies see the straps at other offsets, so the
# partition takes the copy with the larger drop. Rerun after either level's grid changes.
POWER_TOP_DB ?= $(TMR_TOP_BUILD)/3_pdn.odb
POWER_PART_DB ?= $(TMR_PART_BUILD)/4_pdn.odb
POWER_PART_COPY ?= u_part0

.PHONY: power-sources
power-sources:
	env DB=$(POWER_TOP_DB) OUT=signoff/tmr_top.power.toml \
		openroad -no_init -no_splash -exit flow/tmr_top/power_sources.tcl
	env TOP_DB=$(POWER_TOP_DB) COPY=$(POWER_PART_COPY) DB=$(POWER_PART_DB) OUT=signoff/tmr_part.power.toml \
		openroad -no_init -no_splash -exit flow/tmr_part/power_sources.tcl
	signoff validate signoff/tmr_top.toml
	signoff validate signoff/tmr_part.toml
