# ----------------------------------------------------------------------------
# layout_picture.tcl  Small PNG of a placed or routed level
# ----------------------------------------------------------------------------
# PICTURE_DEF, PICTURE_PNG and PICTURE_LEFS (technology LEF first) come
# from the environment.
foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros, without the wires and straps that would hide them. A
# routed level is drawn with its signal and clock wires when PICTURE_WIRES
# is set.
set wires [expr { [info exists ::env(PICTURE_WIRES)] ? "true" : "false" }]
set options {}
foreach {control value} [list \
  "Nets/Signal" $wires "Nets/Clock" $wires "Nets/Power" false "Nets/Ground" false \
  "Layers/M1" false "Layers/M2" false] {
  lappend options -display_option [list $control $value]
}
save_image -width 480 {*}$options $::env(PICTURE_PNG)
