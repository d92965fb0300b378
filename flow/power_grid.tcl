# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M1 and M2 rails under every row, M5 and M6 straps, and M7 straps that are the block's supply pins.
# Nothing is drawn above M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 arrays stand 34 nm apart where the rules want 45, so the cut pitch is given.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRID
# A two-port draws 2.4 mW on each of its two clock pins (Liberty) plus 1.5 mW, a single-port 2.4 plus
# 3 mW, so a column of four two-ports takes about 25 mW, 40 mA a rail at 0.63 V. Over the macros the
# M5 straps are set at 2.16 um, two and a half times denser than in the core, which gives each
# two-port about 60 vias onto its 16 M4 rails of each net and keeps the M5 drop between two M6
# straps near 3 mV; the M6 and M7 straps run over the columns at the core pitch.
define_pdn_grid -name macros -macro -cells {fakeram_256x64 fakeregfile_64x64 fakeregfile_128x64} -halo {2 2 2 2} -voltage_domains CORE
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen
