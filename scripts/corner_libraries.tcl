# Liberty views by corner for the checks that read the layout, after flow/settings.tcl

set sram_2p_name RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_1p_name RM_IHPSG13_1P_256x64_c2_bm_bist
set corner_liberty [dict create \
    slow $slow_liberty \
    typical [list \
        $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
        $kit_dir/sg13g2_sram/lib/${sram_2p_name}_typ_1p20V_25C.lib \
        $platform_dir/lib/${sram_1p_name}_typ_1p20V_25C.lib] \
    fast [list \
        $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
        $kit_dir/sg13g2_sram/lib/${sram_2p_name}_fast_1p32V_m55C.lib \
        $platform_dir/lib/${sram_1p_name}_fast_1p32V_m55C.lib]]

# A check that cannot read its input fails
proc require_file {check path} {
    if {$path eq "" || ![file readable $path]} {
        puts "$check FAIL cannot run: no readable file '$path'"
        exit 1
    }
}
