set "::so::activity(clk)" {1.8e+09 0.5}
set "::so::activity(u_bank0.u_sram0.u_mem.rclk)" {1.8e+09 0.5}
set "::so::activity(u_bank0.u_sram0.u_mem.wclk)" {1.8e+09 0.5}
set "::so::activity(u_bank0.u_sram0.u_mem.ren_in)" {2.25e+08 0.25}
set "::so::activity(u_bank0.u_sram0.u_mem.wen_in)" {2.25e+08 0.25}
set "::so::activity(u_bank0.u_sram0.u_mem.raddr_in\[0\])" {4.5e+08 0.5}
set "::so::activity(u_bank0.u_sram1.u_mem.rclk)" {1.8e+09 0.5}
set "::so::activity(u_bank0.u_sram1.u_mem.wclk)" {1.8e+09 0.5}
set "::so::activity(u_bank0.u_sram1.u_mem.ren_in)" {0 1}
set "::so::activity(u_bank0.u_sram1.u_mem.wen_in)" {0 1}
set "::so::activity(u_bank0.u_sram1.u_mem.raddr_in\[0\])" {4.5e+08 0.5}

foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity [get_ports *] sta::set_power_input_port_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
