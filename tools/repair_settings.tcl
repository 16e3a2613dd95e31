# The scan inputs' first flops miss by far in functional timing, and the
# router's repair otherwise goes by that worst end alone. This has it close
# every end that can be reached, and lets it spend area on the SDRAM output
# enables and the shift-mode scan enable, which area is cheap for here.
set_opt_config -close_reachable 1 -area_per_period 20
