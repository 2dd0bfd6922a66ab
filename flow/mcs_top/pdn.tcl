# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# The M9 straps are the supply pins, and the bumps land on them. M8 and M9 carry nothing but supply,
# so their 2.0 um straps (the layers' widest) come every 6 um per net, and any 16 um bump pad covers
# two or three straps of its own net. The M7 straps run on over the partitions and cross their M6 supply pins there.
# With 1.6 um on M8 and M9 and 0.544 um on M7 the drop at the partitions' pins was 2.1%, over the
# top's share of 2.0%, because the thin upper layers carry each partition's current sideways to the
# bumps. M8 and M9 were widened, and M7 as far as its 0.64 um width limit allows. At 0.8 um M7 broke
# that rule (M7.W.2) while the drop fell to 1.81%.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.64 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid top -layer M8 -width 2.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 2.0 -pitch 6.0 -offset 2.0

# vias
# Stock via arrays break the V6 spacing rule between M6 and M7 and the wire rules between M8 and M9,
# so both connections get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partitions
# M6 supply pins met by the core grid's M7 straps
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells {^mcs_unpack$} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# register files
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {^fakeregfile_128x64$} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid regfiles -layers {M4 M5}

pdngen
