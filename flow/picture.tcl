# Layout picture from a DEF, in OpenROAD's viewer
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

save_image -width 640 $::env(PICTURE)
