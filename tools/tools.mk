# tools targets
include tools/synth.mk
