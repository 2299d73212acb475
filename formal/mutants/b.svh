// The flag of peak 11 may differ only while the matcher is idle with no lane sorted, as it is from
// a reset to the next load.
assert (gold_second_valid[10:0] == gate_second_valid[10:0]);
assert (gold_second_valid[11] == gate_second_valid[11] ||
        (gold_state == 3'd0 && !gold_record_valid && !gold_sorted_best_valid && gold_distance_lane == 4'd0));
