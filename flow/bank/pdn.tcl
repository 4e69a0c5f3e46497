# Bank power grid: M1 and M2 rails, straps on M5 and M6, and M7 straps as the block's supply pins

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The top joins the bank from its M8 straps onto the M7 straps, which are the block's pins.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays between M6 and M7 stand 34 nm apart, under the 45 nm that the deck wants.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Macro supply pins
# The macros block M1 to M4 only, so the core's M5 straps run over them and drop onto their M4 pins.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram_256x128} \
    -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M5}
