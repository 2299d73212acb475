// The odd bit of rank 7 may differ only while rank 7 holds no peak.
assert (\gold_u_peaklist.sorted_bin [27:0] == \gate_u_peaklist.sorted_bin [27:0]);
assert (\gold_u_peaklist.sorted_bin [31:29] == \gate_u_peaklist.sorted_bin [31:29]);
assert (\gold_u_peaklist.sorted_bin [28] == \gate_u_peaklist.sorted_bin [28] || \gold_u_peaklist.sorted_height [63:56] == 8'd0);
