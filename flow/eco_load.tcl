# Database of the routed metal-only change, read from its DEF

source [file dirname [info script]]/setup.tcl

read_lef [technology_lef]
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $srams {
  read_lef $platform/lef/$macro.lef
}
foreach block_name $blocks {
  read_lef $::env(FLOW_BLOCK_VIEWS)/$block_name.lef
}
read_def $::env(ECO_DEF)

write_db $build/eco.odb
