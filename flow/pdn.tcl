# Power grid: M1/M2 rails, M5/M6 straps, M7 straps as the block's supply pins

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M8 and M9 belong to the chip, so M7 carries the pins. The M5 pitch of 4.32 um is the one that
# flow/pins.tcl steers the sync bus around.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 2.16
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen puts V6 cuts 34 nm apart and the rule asks for 45, so the pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# SRAM grid
# The SRAMs' supplies are M4 rails, so M5 straps cross every macro and join the core's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0} \
  -cells {fakeram_256x128 fakeregfile_64x64 fakeram7_128x64}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.08
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
