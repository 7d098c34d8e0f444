# Power grid

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: M1 rails, M5 and M6 straps, an M8 and M9 mesh
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.749
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.749
add_pdn_connect -grid core -layers {M1 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach M8 from the M5 straps
# M6 and M8 both run east to west and M7 carries no straps, so the stacks
# rise from M5. Each M8 strap lies in the gap between two M6 pairs, where the
# stack's M6 landing cannot touch a strap of the other net. The cut pitches
# keep the V5 to V8 arrays within the kit's spacing rules.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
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
