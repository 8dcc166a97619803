# ============================================================================
# rc_correlation.tcl : failing-path nets and global-route RC estimate
# ============================================================================

# Environment: RESULTS (flow results folder), and either SPEF (extracted
# parasitics of 6_final.odb) or RC_FILE (layer RC to estimate 5_1_grt.odb
# with). OUT names the net list or the estimated SPEF.

foreach name {RESULTS OUT} {
    if {![info exists ::env($name)]} { error "rc_correlation: $name is not set" }
}

# ----------------------------------------------------------------------------
# Slow-corner libraries
# ----------------------------------------------------------------------------

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# ----------------------------------------------------------------------------
# Nets on failing setup paths, extracted
# ----------------------------------------------------------------------------

if {[info exists ::env(SPEF)]} {
    read_db $::env(RESULTS)/6_final.odb
    read_sdc $::env(RESULTS)/6_final.sdc
    read_spef $::env(SPEF)
    report_worst_slack -max -digits 4
    report_tns -digits 4

    set out [open $::env(OUT) w]
    puts $out "net\tpin\tslack"
    set count 0
    foreach path_end [find_timing_paths -path_delay max -group_path_count 400 -endpoint_path_count 4 -slack_max 0] {
        set slack [format %.4f [expr {[$path_end slack] * 1e9}]]
        foreach pin [[$path_end path] pins] {
            # Top-level ports have no net object behind the pin.
            if {[catch {get_full_name [get_nets -of_objects $pin]} net] || $net eq ""} continue
            puts $out "$net\t[get_full_name $pin]\t$slack"
            incr count
        }
    }
    close $out
    if {$count == 0} { error "rc_correlation: no failing path found" }
    exit
}

# ----------------------------------------------------------------------------
# Global-route estimate
# ----------------------------------------------------------------------------

read_db $::env(RESULTS)/5_1_grt.odb
read_sdc $::env(RESULTS)/5_1_grt.sdc
source $::env(RC_FILE)
estimate_parasitics -global_routing -spef_file $::env(OUT)
report_worst_slack -max -digits 4
report_tns -digits 4
