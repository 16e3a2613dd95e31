# SIGN-OFF
SIGNOFF_CONFIG := signoff/fsr_chip.toml
EARLY_INPUT ?= $(BUILD)/synth/fsr_chip.v
SIGNOFF_JOBS ?= 6
# --record renews runs/signoff.csv, the figures later runs are held to
SIGNOFF_FLAGS ?=

early: $(EARLY_INPUT)
	signoff validate $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

# The project's own checks run after the sign-off command, since the current
# check reads its drop analysis; both run even if the first fails.
signoff: gds phy-gds phy-rebuilt
	signoff validate $(SIGNOFF_CONFIG)
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) checks || status=1; \
	exit $$status

# DRC with the kit's extra rules runs on one core for over an hour, so it has
# a target and a folder of its own.
drc-extra: gds phy-gds
	signoff validate signoff/fsr_chip_extra_rules.toml
	signoff run signoff/fsr_chip_extra_rules.toml --only drc --out $(BUILD)/signoff_extra_rules

.PHONY: early signoff drc-extra
