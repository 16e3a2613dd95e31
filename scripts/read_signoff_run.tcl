# Loads one corner of a sign-off run for the data pad reports: the corner's
# libraries, the sign-off database, its parasitics and the constraints, with
# propagated clocks. The reports that source it name the run by DQ_LIBS,
# DQ_LAYOUT, DQ_SPEF and DQ_SDC.
foreach library $::env(DQ_LIBS) {
  read_liberty $library
}
read_db $::env(DQ_LAYOUT)
read_spef $::env(DQ_SPEF)
read_sdc $::env(DQ_SDC)
set_propagated_clock [all_clocks]
