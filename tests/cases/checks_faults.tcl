# expect: read_meets_write: read_meets_write
# expect: line_unwritten: line_unwritten
# expect: edge_unwritten: edge_unwritten
# expect: pixel_after_reset: pixel_after_reset
# expect: row_start_error: row_start_error
# expect: closing_lane3: closing_lane3
# expect: closing_first: closing_first
# expect: window_source: window_source
# expect: lane0_empty: lane0_empty
# expect: beat_closing: beat_closing
# run: read_meets_write: delayed_start
# run: line_unwritten: resets
# run: edge_unwritten: resets
# run: pixel_after_reset: resets
# run: row_start_error: frame_end
# run: closing_lane3: frame_end
# run: closing_first: frame_end
# run: window_source: frame_end
# run: lane0_empty: frame_end
# run: beat_closing: frame_end
set rtl [lindex $argv 0]
set folder [lindex $argv 1]

# Each copy makes one checked condition arise. A copy is rewritten only when
# its text changes, so that the simulator rebuilds only what moved. Input row
# 2 of a band leaves in lane 3, which is where closing_lane3 puts density.
set faults {
    read_meets_write requantizer.sv
    {(dose_column[0][1:0] == 2'd1);}
    {(dose_column[0][1:0] == 2'd0);}

    line_unwritten stream_in.sv
    {assign lane_first[r] = lane_tag_q[r].first & ~lane0_seam_q;}
    {assign lane_first[r] = 1'b0;}

    edge_unwritten dose_scaler.sv
    {assign dose_first[r] = first_4_q;}
    {assign dose_first[r] = first_4_q & (r != 0);}

    pixel_after_reset fine_convolver.sv
    {valid_3_q <= 1'b0;}
    {valid_3_q <= (r == 2);}

    row_start_error requantizer.sv
    "      end else begin\n        carry_error_q <= 8'sd0;\n"
    "      end else begin\n"

    closing_lane3 stream_in.sv
    {assign slot_density = zero_source ? '0 : head.data;}
    {assign slot_density = zero_source ? (8*LANES)'(24'h80_0000) : head.data;}

    closing_first stream_in.sv
    "          band_frame_first_q <= 1'b0;\n          band_frame_last_q <= 1'b0;\n"
    "          band_frame_first_q <= 1'b1;\n          band_frame_last_q <= 1'b0;\n"

    window_source coarse_convolver.sv
    {assign window_load = fine_valid[r] & (fine_column[r][2:0] == 3'd0);}
    {assign window_load = fine_valid[r] & (fine_column[r][2:0] == 3'd0) & ((r != 2) | (fine_column[r] != 10'd0));}

    lane0_empty requantizer.sv
    {if (valid_q && !outside) begin}
    {if (!outside) begin}

    beat_closing stream_out.sv
    {assign beat_closing = closing_delay_q[2*(LANES-1)-1];}
    {assign beat_closing = closing_delay_q[2*(LANES-1)-2];}
}

foreach {name file original spoiled} $faults {
    set channel [open [file join $rtl $file]]
    set text [read $channel]
    close $channel

    if {[string first $original $text] < 0} {
        puts stderr "checks_faults: '$original' is not in $file"
        exit 1
    }

    set copy [file join $folder $name $file]
    set new [string map [list $original $spoiled] $text]
    if {[file exists $copy]} {
        set channel [open $copy]
        set old [read $channel]
        close $channel
        if {$old eq $new} continue
    }
    file mkdir [file join $folder $name]
    foreach stale [glob -nocomplain [file join $folder $name *.sv]] {
        file delete $stale
    }
    set channel [open $copy w]
    puts -nonewline $channel $new
    close $channel
}
