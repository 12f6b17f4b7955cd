# odp_tracker block settings shared by the floorplan, scan and report scripts

foreach library [lsort [glob [file join [file dirname [info script]] .. lib *.tcl]]] {
  source $library
}

# macros
set ::odp_sram_master fakeram_256x128
set ::odp_bank_count 4
set ::odp_park_count 4

# Logic width between the macro columns, west to east, as shares of all the
# core width that the macros leave, in proportion to the flops of each region
# at NUM_BANKS = 4: pipes, odp_cdc, odp_regs and bank 0 (31%); banks 1 and 2
# between the bank pairs (13%); bank 3 and a third of odp_park (14%); a third
# of odp_park between the park pairs (8%); the rest of odp_park, odp_miss,
# odp_dirty_log and the crossbars' east ends (34%).
set ::odp_logic_shares {0.31 0.13 0.14 0.08 0.34}

# Rows stop this far from a macro's sides, which leaves room for the pin
# escapes on M2 and M3. Above a macro they stop at the core edge, so the
# channel carries wires only.
set ::odp_macro_halo_x 2.16

# outline (um): 346 rows of 0.27 um (config.mk) and a margin of 8 rows, so
# that rows, M4 tracks and the SRAM pins fall on one grid
set ::odp_row_height 0.27
set ::odp_sram_height 84.0
# a 5.1 um channel overflowed in global route (run r29)
set ::odp_channel_min 9.4

# pins by edge; the north pins sit at the west end, clk at the middle
set ::odp_west_pins {pl0_* pl1_* pl2_* pl3_* pk_*}
set ::odp_east_pins {vd0_* vd1_* vd2_* vd3_* rp_* hp_* pr_* dl_*}
set ::odp_north_pins {hclk hresetn rst_n hsel haddr* htrans* hwrite hsize* hwdata* hready
  hrdata* hreadyout hresp irq scan_en scan_mode scan_in* scan_out*}
set ::odp_clock_pin clk

# scan: chains per clock port, and the synchronizer stage no chain may end on
set ::odp_scan_chains {clk 7 hclk 1}
set ::odp_sync_first_stage {(^|\.)meta_q(\$|\[|$)}

# tap spacing in um (the kit allows 30 um from any cell to a tap)
set ::odp_tap_distance 25
