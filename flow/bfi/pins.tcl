set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set middle_x [expr {$die_width / 2.0}]
set middle_y [expr {$die_height / 2.0}]
set sram_height [expr {double([[[ord::get_db] findMaster RM_IHPSG13_1P_512x64_c2_bm_bist] getHeight]) \
  / [[ord::get_db_block] getDbUnitsPerMicron]}]

proc port_names {pattern} {
  lsort -dictionary [lmap port [get_ports $pattern] {get_full_name $port}]
}

# stream ports in the gaps at the centre of each row, 10 um clear of the macros
set span [expr {$::env(STREAM_GAP) / 2.0 - 10.0}]
set centre_range [expr {$middle_x - $span}]-[expr {$middle_x + $span}]
set_io_pin_constraint -region bottom:$centre_range -group -order \
  -pin_names [concat elem_valid [port_names elem_data*]]
set_io_pin_constraint -region top:$centre_range -group -order \
  -pin_names [concat beam_valid beam_ready [port_names beam_data*]]

# clocks and resets at the middle of the west edge, AXI above, test below
set spine_bottom [expr {$::env(CORE_OFFSET_Y) + $sram_height + 10.0}]
set spine_top [expr {$die_height - $::env(CORE_OFFSET_Y) - $sram_height - 10.0}]
set_io_pin_constraint -region left:[expr {$middle_y - 20.0}]-[expr {$middle_y + 20.0}] -group -order \
  -pin_names {core_clk axi_clk core_rst_n axi_rst_n}
set_io_pin_constraint -region left:[expr {$middle_y + 30.0}]-$spine_top \
  -pin_names [port_names s_axi_*]
set_io_pin_constraint -region left:$spine_bottom-[expr {$middle_y - 30.0}] \
  -pin_names [concat scan_en test_mode [port_names scan_in*] [port_names scan_out*]]
