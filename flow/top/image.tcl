read_lef $::env(TECH_LEF)
foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# macros, pins and placed cells, without the grid
set hidden {}
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  lappend hidden -display_option [list "Layers/$layer" false]
}
save_image -resolution 3.0 {*}$hidden $::env(IMAGE)
