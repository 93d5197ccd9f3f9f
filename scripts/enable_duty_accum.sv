// ============================================================================
// enable_duty_accum.sv  Enable duty probes of the accumulator and its neighbours
// ============================================================================

// pdr_accum
bind pdr_accum enable_duty_probe #(.BANK("u_accum.g_written[0].written_q"), .WIDTH(64), .GATE("u_accum.g_written[0].u_map_gate")) u_duty_1 (.clk(clk), .enable(g_written[0].map_enable));
bind pdr_accum enable_duty_probe #(.BANK("u_accum.g_written[1].written_q"), .WIDTH(64), .GATE("u_accum.g_written[1].u_map_gate")) u_duty_2 (.clk(clk), .enable(g_written[1].map_enable));
bind pdr_accum enable_duty_probe #(.BANK("u_accum.g_written[2].written_q"), .WIDTH(64), .GATE("u_accum.g_written[2].u_map_gate")) u_duty_3 (.clk(clk), .enable(g_written[2].map_enable));
bind pdr_accum enable_duty_probe #(.BANK("u_accum.g_written[3].written_q"), .WIDTH(64), .GATE("u_accum.g_written[3].u_map_gate")) u_duty_4 (.clk(clk), .enable(g_written[3].map_enable));
bind pdr_accum enable_duty_probe #(.BANK("u_accum.g_written[4].written_q"), .WIDTH(64), .GATE("u_accum.g_written[4].u_map_gate")) u_duty_5 (.clk(clk), .enable(g_written[4].map_enable));
bind pdr_accum enable_duty_probe #(.BANK("u_accum.g_written[5].written_q"), .WIDTH(64), .GATE("u_accum.g_written[5].u_map_gate")) u_duty_6 (.clk(clk), .enable(g_written[5].map_enable));
bind pdr_accum enable_duty_probe #(.BANK("u_accum.g_written[6].written_q"), .WIDTH(64), .GATE("u_accum.g_written[6].u_map_gate")) u_duty_7 (.clk(clk), .enable(g_written[6].map_enable));
bind pdr_accum enable_duty_probe #(.BANK("u_accum.g_written[7].written_q"), .WIDTH(64), .GATE("u_accum.g_written[7].u_map_gate")) u_duty_8 (.clk(clk), .enable(g_written[7].map_enable));
bind pdr_accum enable_duty_probe #(.BANK("u_accum.stage0_plane,addr,cov"), .WIDTH(73), .GATE("u_accum.u_update_gate")) u_duty_9 (.clk(clk), .enable(upd_valid));
bind pdr_accum enable_duty_probe #(.BANK("u_accum.stage1_plane,addr,cov,from_*"), .WIDTH(78), .GATE("u_accum.u_stage0_gate")) u_duty_10 (.clk(clk), .enable(stage0_valid));
bind pdr_accum enable_duty_probe #(.BANK("u_accum.rd_q,stage2_plane,addr,cov,from_loop"), .WIDTH(138), .GATE("u_accum.u_stage1_gate")) u_duty_11 (.clk(clk), .enable(stage1_valid));
bind pdr_accum enable_duty_probe #(.BANK("u_accum.acc_q,stage3_plane,addr"), .WIDTH(73), .GATE("u_accum.u_stage2_gate")) u_duty_12 (.clk(clk), .enable(stage2_valid));
bind pdr_accum enable_duty_probe #(.BANK("u_accum.write_plane_q,addr_q,data_q"), .WIDTH(73), .GATE("u_accum.u_stage3_gate")) u_duty_13 (.clk(clk), .enable(stage3_valid));
bind pdr_accum enable_duty_probe #(.BANK("u_accum.previous_write_q"), .WIDTH(64), .GATE("u_accum.u_write_gate")) u_duty_14 (.clk(clk), .enable(write_valid_q));
bind pdr_accum enable_duty_probe #(.BANK("u_accum.blur_rdata_q"), .WIDTH(64), .GATE("u_accum.u_blur_data_gate")) u_duty_15 (.clk(clk), .enable(blur1_valid));
bind pdr_accum enable_duty_probe #(.BANK("u_accum.read_addr_q,blur0_plane,half"), .WIDTH(18), .GATE("u_accum.u_read_port_gate")) u_duty_16 (.clk(clk), .enable(read_port_enable));
bind pdr_accum enable_duty_probe #(.BANK("u_accum.gain_q"), .WIDTH(12), .GATE("u_accum.u_gain_gate")) u_duty_17 (.clk(clk), .enable(tile_start));
bind pdr_accum enable_duty_probe #(.BANK("u_accum.plane roles"), .WIDTH(9), .GATE("-")) u_duty_18 (.clk(clk), .enable(rst | tile_start | stage3_last | plane_release));
bind pdr_accum enable_duty_probe #(.BANK("u_accum.stage,write,blur valids,read_en_q,write_en_q"), .WIDTH(20), .GATE("-")) u_duty_19 (.clk(clk), .enable(1'b1));
bind pdr_accum enable_duty_probe #(.BANK("u_accum.plane_written_q"), .WIDTH(2), .GATE("-")) u_duty_20 (.clk(clk), .enable(read_en_q != 4'b0000));
bind pdr_accum enable_duty_probe #(.BANK("u_accum.blur1_plane,half"), .WIDTH(2), .GATE("-")) u_duty_21 (.clk(clk), .enable(blur0_valid));

// pdr_fig_in
bind pdr_fig_in enable_duty_probe #(.BANK("u_fig_in.pin_data_q"), .WIDTH(64), .GATE("u_fig_in.u_pin_gate")) u_duty_22 (.clk(clk), .enable(pin_enable));
bind pdr_fig_in enable_duty_probe #(.BANK("u_fig_in.skid_first,tile_gain,record_zero"), .WIDTH(77), .GATE("u_fig_in.u_record_gate")) u_duty_23 (.clk(clk), .enable(record_enable));
bind pdr_fig_in enable_duty_probe #(.BANK("u_fig_in.index_q"), .WIDTH(9), .GATE("u_fig_in.u_index_gate")) u_duty_24 (.clk(clk), .enable(index_enable));
bind pdr_fig_in enable_duty_probe #(.BANK("u_fig_in.skid_second_q,skid_second_gain_q"), .WIDTH(70), .GATE("u_fig_in.u_second_gate")) u_duty_25 (.clk(clk), .enable(arrived));
bind pdr_fig_in enable_duty_probe #(.BANK("u_fig_in.pin_valid_q,pin_ready_q"), .WIDTH(2), .GATE("-")) u_duty_26 (.clk(clk), .enable(1'b1));
bind pdr_fig_in enable_duty_probe #(.BANK("u_fig_in.ready_q,skid_count_q"), .WIDTH(3), .GATE("-")) u_duty_27 (.clk(clk), .enable(1'b1));
bind pdr_fig_in enable_duty_probe #(.BANK("u_fig_in.ev_tile_in,dropped,malformed"), .WIDTH(3), .GATE("-")) u_duty_28 (.clk(clk), .enable(1'b1));

// pdr_fig_buf
bind pdr_fig_buf enable_duty_probe #(.BANK("u_fig_buf.write_*,count_q,gain_q,fill_*,close_sel_q"), .WIDTH(114), .GATE("u_fig_buf.u_write_gate")) u_duty_29 (.clk(clk), .enable(write_enable));
bind pdr_fig_buf enable_duty_probe #(.BANK("u_fig_buf.close_q,write_en_q"), .WIDTH(2), .GATE("-")) u_duty_30 (.clk(clk), .enable(1'b1));
bind pdr_fig_buf enable_duty_probe #(.BANK("u_fig_buf.full_q,read_sel_q"), .WIDTH(3), .GATE("-")) u_duty_31 (.clk(clk), .enable(rst | close_q | release_now));
bind pdr_fig_buf enable_duty_probe #(.BANK("u_fig_buf.data_sel_q"), .WIDTH(1), .GATE("-")) u_duty_32 (.clk(clk), .enable(rec_rd_en));

// pdr_regs
bind pdr_regs enable_duty_probe #(.BANK("u_regs.held_we_q,addr_q,wdata_q"), .WIDTH(47), .GATE("u_regs.u_held_gate")) u_duty_33 (.clk(reg_clk), .enable(start));
bind pdr_regs enable_duty_probe #(.BANK("u_regs.reg_rdata"), .WIDTH(32), .GATE("u_regs.u_answer_gate")) u_duty_34 (.clk(reg_clk), .enable(answer_enable));
bind pdr_regs enable_duty_probe #(.BANK("u_regs.tile_in_q,tile_out_q,...,lost_q"), .WIDTH(10), .GATE("u_regs.u_event_gate")) u_duty_35 (.clk(clk), .enable(event_enable));
bind pdr_regs enable_duty_probe #(.BANK("u_regs.req_pin_q,req_level_q,reg_ack"), .WIDTH(3), .GATE("-")) u_duty_36 (.clk(reg_clk), .enable(1'b1));
bind pdr_regs enable_duty_probe #(.BANK("u_regs.u_ack_sync"), .WIDTH(2), .GATE("-")) u_duty_37 (.clk(reg_clk), .enable(1'b1));
bind pdr_regs enable_duty_probe #(.BANK("u_regs.u_req_sync"), .WIDTH(2), .GATE("-")) u_duty_38 (.clk(clk), .enable(1'b1));
bind pdr_regs enable_duty_probe #(.BANK("u_regs.busy_q,ack_level_q"), .WIDTH(2), .GATE("-")) u_duty_39 (.clk(clk), .enable(1'b1));

// pdr_reorder
bind pdr_reorder enable_duty_probe #(.BANK("u_reorder.frame_full"), .WIDTH(2), .GATE("-")) u_duty_40 (.clk(clk), .enable(rst | frame_written | read_done));
bind pdr_reorder enable_duty_probe #(.BANK("u_reorder.credit_q"), .WIDTH(1), .GATE("-")) u_duty_41 (.clk(clk), .enable(1'b1));
