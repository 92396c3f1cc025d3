read_lef $tech_lef
foreach flavor $cell_flavors {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
