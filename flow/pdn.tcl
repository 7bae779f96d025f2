# Power grid

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Sizing, per rail at 0.70 V (the power corner)
# The workload draws about 100 mW, 143 mA, of which the 13 memories take 82 mW by their Liberty views; the limit is
# 3% (21 mV). Bumps of 16 um on a 40 um grid alternate the rails, so each feeds about 3,200 um2 and 12 mA.
# Every layer is near 0.4 ohm/sq. M8 and M9 straps of 1.6 um at 8 um per rail form a sheet of
# 0.4 * 8 / 1.6 = 2 ohm/sq under each rail, and every pad covers two straps of its rail over their 16 um,
# wherever the bumps fall, the die's edges included. Cuts are 6 to 12 ohm each, so each crossing carries an array.

# Core grid, with block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Straps over rails and macros
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Narrow M7 mesh, about 10% of the layer
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# Wide M8 and M9 straps, power only
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0

# Vias
# V6 and V7 cuts need 0.078 um pitch and V8 cuts 0.114 um, wider than the generator's arrays, to meet the
# deck's cut spacing
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Count memories: the core grid's M5 pitch leaves one strap of each rail over a register file, 8.36 um wide, and
# run A4 read its worst drop there (VSS 23.0 mV at the memory against 18.3 mV at the cells beside it). Straps at
# 1.08 um per rail pair give each rail seven or eight, and more cuts from its M4 pins up to M6.
define_pdn_grid -name count_memories -voltage_domains CORE -macro -cells fakeregfile_128x64 \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid count_memories -layer M5 -width 0.12 -spacing 0.42 -pitch 1.08 -offset 0.3
add_pdn_connect -grid count_memories -layers {M4 M5}
add_pdn_connect -grid count_memories -layers {M5 M6}

# Other macros: the core grid's M5 straps over each macro pick up its M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}
