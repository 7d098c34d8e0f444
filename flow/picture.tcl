# Layout picture

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
read_lef $::env(MACRO_LEF)
read_def $::env(PICTURE_DEF)

# Hide the grid above M5 and the rails, so cells and blockages show
set options {}
foreach layer {M1 V1 V5 M6 V6 M7 V7 M8 V8 M9} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1600 {*}$options $::env(PICTURE_PNG)
