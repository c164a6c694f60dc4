# Well taps and end caps

source [file dirname [info script]]/setup.tcl
read_db $build/floorplan.odb

# A tap every 25 um leaves every cell within 12.5 um of one, under the kit's 30 um.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L

write_checkpoint_files taps
