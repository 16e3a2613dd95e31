# SIGN-OFF
SIGNOFF_CONFIG := signoff/fsr_chip.toml
EARLY_INPUT ?= $(BUILD)/synth/fsr_chip.v

# Project checks that the sign-off command does not make; each area adds its own.
SIGNOFF_OWN_CHECKS ?=

early: $(EARLY_INPUT)
	signoff validate $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) --early $(EARLY_INPUT)

signoff: gds phy-gds $(SIGNOFF_OWN_CHECKS)
	signoff validate $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG)

.PHONY: early signoff
