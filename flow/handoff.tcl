# CHIP ABSTRACT
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)
write_abstract_lef $::env(HANDOFF_DIR)/fsr_chip.lef
