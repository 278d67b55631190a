# Save a stage

# write the database and DEF
file mkdir $build_dir
write_db $build_dir/$stage.odb
write_def $build_dir/$stage.def
write_verilog $build_dir/$stage.v
