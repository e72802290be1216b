# Technology, cells and macros

set library_lef_dir $::env(PLATFORM_DIR)/lef
read_lef [glob $library_lef_dir/asap7_tech_*.lef]
foreach vt {L R SL} {
  read_lef $library_lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $library_lef_dir/fakeram_256x128.lef
read_lef $library_lef_dir/fakeram7_128x64.lef
