# Extract the routed layout

set platform $::env(PLATFORM_DIR)
set rules $::env(IMPACT_RULES)
set spef $::env(IMPACT_SPEF)
set_thread_count $::env(IMPACT_THREADS)

# Read the views and the layout
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach master {fakeram7_64x256 fakeram7_128x64 fakeregfile_128x64} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(IMPACT_DEF)

# Set the cut resistances in ohms
# The technology LEF gives the cuts no resistance, and these are sign-off's values.
set cuts {V0 0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# Extract and write
puts "extracting with $rules"
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $spef
puts "wrote $spef"
