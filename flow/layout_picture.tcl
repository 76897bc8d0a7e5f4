# Only M6 and M7 are drawn: M6 carries every east-west wire across the macros, and the lower
# layers and the power straps would cover the cells and macros at this scale.
set platform_lef $::env(PLATFORM_DIR)/lef
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set hidden {M1 M2 M3 M4 M5 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}
set options [list -resolution $::env(PICTURE_RESOLUTION)]
foreach layer $hidden {
  lappend options -display_option [list Layers/$layer false]
}
lappend options -display_option {Nets/Power false} -display_option {Nets/Ground false}
save_image {*}$options $::env(PICTURE_FILE)
