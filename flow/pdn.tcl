# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: M1 and M2 rails, M5, M6 and M7 straps, an M8 and M9 mesh
# The M2 rail doubles the M1 rail. On M1 alone, the row ends beside the
# macros, up to 5 um from the nearest strap, dropped 4.5% of VDD.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.749
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.749
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Climb to the mesh strap by strap
# Stacks from M5 straight to M8 left M6 landings taller than the rule's 640 nm
# and V7 cuts without their M7 enclosure. The cut pitches keep the V6 and V8
# arrays within the kit's spacing rules.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macros' M4 supply bars to the M5 straps above them
# Straps that graze a macro's edge leave slivers too narrow for a cut, and
# the generator warns of each one; the other straps carry the macro.
suppress_message PDN 110
define_pdn_grid -name macros -macro -cells {fakeram_256x64} -voltage_domains CORE \
  -halo $::env(MACRO_HALO)
add_pdn_connect -grid macros -layers {M4 M5}

pdngen -failed_via_report $out/reports/pdn_failed_vias.rpt

# Stop on a supply net that falls apart
check_power_grid -net VDD
check_power_grid -net VSS
