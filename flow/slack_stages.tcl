# Slack table stages

# A pattern matches a register, macro or clock gate by its name without the cell suffix that synthesis
# appends ($_SDFF_PP0_ and the like). Only * and ? are wildcards, so brackets stand for themselves. A clone
# placed by the layout is matched by the name of its original in the clone map. A pattern that begins with
# port: matches ports instead.

# Turnaround chain, from the register that accepts live beat 511
group beat_accept {u_axis_in.live_ready u_axis_in.live_count[*]}
group start_pulse {u_axis_in.strip_go}
group active_field {
  u_fit.strip_start u_fit.u_active_gate.*
  u_fit.active_anchor0[*] u_fit.active_anchor1[*] u_fit.active_anchor2[*] u_fit.active_step0[*] u_fit.active_step1[*]
  u_fit.active_quality[*] u_fit.active_offset[*] u_fit.active_sof u_fit.active_bank
}
group depth_interpolation {u_fit.depth_*}
group position {u_fit.pos_*}
group row_source {u_fit.row_first u_fit.row_low[*] u_fit.row_phase[*]}
group row_fetch {u_rsmp.g_column[*].fetch_next[*] u_rsmp.g_column[*].fetch_on}
group read_request {u_rsmp.live_rd_addr[*] u_rsmp.live_rd_en[*] u_rsmp.live_rd_bank u_rsmp.g_column[*].request_slot[*]}
group live_macro_inputs {u_strip_buf.u_live_b?_m?.ram_*}
group live_macros {u_strip_buf.u_live_b?_m?.u_ram u_strip_buf.u_live_b?_m?.read_pending}
# Read data, with the tap pick that waits for the row's last tap
group read_data {u_strip_buf.u_live_b?_m?.rdata[*] u_rsmp.g_column[*].delay_data[6][*] u_rsmp.sequence_*}
group tap_registers {
  u_rsmp.g_column[*].g_buffer_slot[*].slot_data[*]
  u_rsmp.g_group[*].g_lane[*].u_lane.tap_*
  u_rsmp.g_group[*].g_lane[*].u_lane.lane_phase[*]
}
group booth_operands {
  u_rsmp.g_group[*].g_lane[*].u_lane.x_reg[*]
  u_rsmp.g_group[*].g_lane[*].u_lane.neg_reg[*]
  u_rsmp.g_group[*].g_lane[*].u_lane.one_reg[*]
  u_rsmp.g_group[*].g_lane[*].u_lane.two_reg[*]
  u_rsmp.g_group[*].g_lane[*].u_lane.top_neg_count[*]
}
group partial_rows {u_rsmp.g_group[*].g_lane[*].u_lane.mid_rows[*]}
group sum_and_carry {u_rsmp.g_group[*].g_lane[*].u_lane.sum_row[*] u_rsmp.g_group[*].g_lane[*].u_lane.carry_row[*]}
group scaled {u_rsmp.g_group[*].g_lane[*].u_lane.scaled[*]}
group sample {u_rsmp.g_group[*].g_lane[*].u_lane.sample[*]}
group quality_product {u_acc.g_group[*].g_lane[*].a1_*}
group folded_sum {u_acc.g_group[*].g_lane[*].a2_*}
group total {u_acc.g_group[*].g_lane[*].a3_total[*]}
group low_half {u_acc.g_one_group.low_half[*]}
group output_register {u_psum_io.out_data[0][*] u_psum_io.out_valid}

# Window 3, from the live port
group live_port {port:s_live_tdata[*]}
group port_register {u_axis_in.live_beat_data[*]}
group binned {u_bin.x_pair[*]}
group held_column {u_corr.g_one_group.held_live[*]}
group broadcast {u_corr.g_group[*].live_copy[*] u_corr.g_group[*].valid_copy[*] u_corr.g_group[*].first_copy[*]}
group lag_products {
  u_corr.g_group[*].g_lag[*].u_lag.product_sum_part[*]
  u_corr.g_group[*].g_lag[*].u_lag.product_carry_part[*]
  u_corr.g_group[*].g_lag[*].u_lag.ref_sum[*]
  u_corr.g_group[*].live_sum[*]
}
group window_sums {
  u_corr.g_group[*].g_lag[*].u_lag.product_sum[*]
  u_corr.g_group[*].g_lag[*].u_lag.product_carry[*]
  u_corr.mean_copy[*]
  u_corr.ref_window_sum[*]
}
group score_rows {u_corr.window_sum[*] u_corr.window_carry[*] u_corr.window_pending[*]}
group scores {u_corr.score[*] u_corr.score_window[*]}
group comparisons {u_peak.ahead_copy[*] u_peak.compare_window[*]}
group group_picks {
  u_peak.group_max[*] u_peak.group_min[*] u_peak.group_lower[*] u_peak.group_upper[*]
  u_peak.group_lag[*] u_peak.group_window[*]
}
group ranks {u_peak.higher_copy[*] u_peak.lower_rank[*] u_peak.rank_window[*]}
group peak {u_peak.peak_*}
group shape {u_peak.shape_*}
group fit_operands {u_peak.fit_*}
group divide_step0 {u_peak.u_div_*.g_step[0].*}
group divide_step1 {u_peak.u_div_*.g_step[1].*}
group divide_step2 {u_peak.u_div_*.g_step[2].*}
group peak_result {u_peak.pk_shift[*] u_peak.u_div_quality.g_step[3].*}
group gain_lookup {u_fit.s1_*}
group difference {u_fit.s2_*}
group recursion_rows {u_fit.s3_*}
group new_shift {u_fit.s4_* u_fit.fit_state[*] u_fit.commit_valid}
group anchor_delta {u_fit.s5_*}
group anchor_parts {u_fit.s6_*}
group anchors {u_fit.s7_*}
group window3_field {u_fit.active_anchor3[*] u_fit.active_step2[*]}

# Pixel path
group live_write {u_strip_buf.u_live_b?_m?.ram_wdata[*]}
group output_buffer {u_psum_io.out_data[*] u_psum_io.out_last[*]}
group m_psum_port {port:m_psum_tdata[*]}
group s_psum_port {port:s_psum_tdata[*]}
group psum_buffer {u_psum_io.g_in_entry[*].entry_data[*]}

# Stages
# A stage of k cycles lists k + 1 groups, each one register step after the one before it, and every
# consecutive pair of groups must have timed paths.

# The turnaround follows the data of the strip's first output beat. It takes the row's last tap, whose read
# goes out three cycles after the first. With one lane group the accumulator holds column 0 for a cycle
# until column 1 completes the beat.
stage turnaround "start pulse after live beat 511" 1 {beat_accept start_pulse}
stage turnaround "active field loaded from windows 0 to 2" 1 {start_pulse active_field}
stage turnaround "shift interpolation and phase register (replicated)" 3 \
  {active_field depth_interpolation position row_source}
stage turnaround "live bank address, four SRAM reads, tap select" 7 \
  {row_source row_fetch row_fetch row_fetch read_request live_macro_inputs live_macros read_data}
stage turnaround "four-tap multiply, sum, round and clamp" 6 \
  {read_data tap_registers booth_operands partial_rows sum_and_carry scaled sample}
stage turnaround "quality multiply, partial-sum add, ``m_psum`` register" 5 \
  {sample quality_product folded_sum total low_half output_register}

# Window 3 counts from the cycle in which live beat 511 is accepted. With one lane group the correlator takes
# the beat's second column a cycle later.
stage window3 "live port register, binning, broadcast to the lag cells" 4 \
  {live_port port_register binned held_column broadcast}
stage window3 "lag multiply and window accumulate" 2 {broadcast lag_products window_sums}
stage window3 "group sum and mean correction" 2 {window_sums score_rows scores}
stage window3 "argmax over 17 lags, the peak and its neighbours" 4 {scores comparisons group_picks ranks peak}
stage window3 "fit operands" 2 {peak shape fit_operands}
stage window3 "both divides in parallel (radix 4), vertex rounding" 4 \
  {fit_operands divide_step0 divide_step1 divide_step2 peak_result}
stage window3 "gain lookup, recursion multiply and add, commit record" 4 \
  {peak_result gain_lookup difference recursion_rows new_shift}
stage window3 "column anchors, written into the active field" 4 \
  {new_shift anchor_delta anchor_parts anchors window3_field}

# Pixel path, with the partial sums coming in beside it
stage pixel "``s_live`` port to the port register" 1 {live_port port_register}
stage pixel "binning" 1 {port_register binned}
stage pixel "SRAM write" 2 {port_register live_write live_macros}
stage pixel "SRAM read" 3 {read_request live_macro_inputs live_macros read_data}
stage pixel "resampler" 6 {read_data tap_registers booth_operands partial_rows sum_and_carry scaled sample}
stage pixel "accumulator" 5 {sample quality_product folded_sum total low_half output_buffer}
stage pixel "``m_psum_tdata`` port" 1 {output_register m_psum_port}
stage pixel "``s_psum`` port, input buffer, partial-sum operand" 2 {s_psum_port psum_buffer quality_product}
