module chroma_bypass_proof (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         picture_start,
  input  logic [4:0]   cb_qp_offset,
  input  logic [4:0]   cr_qp_offset,
  input  logic         beat_valid,
  input  logic [1:0]   beat_bs_v,
  input  logic [1:0]   beat_bs_h,
  input  logic [6:0]   beat_qp,
  input  logic [7:0]   beat_offsets,
  input  logic [1:0]   beat_comp,
  input  logic [1:0]   beat_column,
  input  logic [2:0]   beat_row,
  input  logic [2:0]   beat_block,
  input  logic         beat_unit_start,
  input  logic         beat_first_column,
  input  logic         beat_last_column,
  input  logic         beat_first_row,
  input  logic         beat_bottom,
  input  logic         beat_cut,
  input  logic         beat_ctu_last_row,
  input  logic [12:0]  beat_ctu,
  input  logic [6:0]   beat_slot,
  input  logic         lb_qp_load,
  input  logic         lb_qp_left,
  input  logic [2:0]   lb_qp_column,
  input  logic [6:0]   lb_qp_value,
  input  logic         lb_qp_store_left,
  input  logic [2:0]   lb_qp_store_column
);

  logic        is_luma_issue;
  logic [3:0]  is_luma_slot;
  logic [1:0]  is_luma_column;
  logic        is_chroma_issue;
  logic [3:0]  is_chroma_slot;
  logic        is_chroma_column;
  logic        is_chroma_cr;
  logic        luma_lane_space;
  logic        chroma_lane_space;

  dbf_schedule u_schedule (
    .clk                  (clk),
    .rst_n                (rst_n),
    .test_mode            (1'b0),
    .picture_start        (picture_start),
    .cb_qp_offset         (cb_qp_offset),
    .cr_qp_offset         (cr_qp_offset),
    .beat_valid           (beat_valid),
    .beat_bs_v            (beat_bs_v),
    .beat_bs_h            (beat_bs_h),
    .beat_qp              (beat_qp),
    .beat_offsets         (beat_offsets),
    .beat_comp            (beat_comp),
    .beat_column          (beat_column),
    .beat_row             (beat_row),
    .beat_block           (beat_block),
    .beat_unit_start      (beat_unit_start),
    .beat_first_column    (beat_first_column),
    .beat_last_column     (beat_last_column),
    .beat_first_row       (beat_first_row),
    .beat_bottom          (beat_bottom),
    .beat_cut             (beat_cut),
    .beat_ctu_last_row    (beat_ctu_last_row),
    .beat_ctu             (beat_ctu),
    .beat_slot            (beat_slot),
    .lb_qp_load           (lb_qp_load),
    .lb_qp_left           (lb_qp_left),
    .lb_qp_column         (lb_qp_column),
    .lb_qp_value          (lb_qp_value),
    .lb_qp_store_left     (lb_qp_store_left),
    .lb_qp_store_column   (lb_qp_store_column),
    .lb_qp_store_value    (),
    .is_luma_issue        (is_luma_issue),
    .is_luma_slot         (is_luma_slot),
    .is_luma_column       (is_luma_column),
    .rd_luma_active       (),
    .rd_luma_slot         (),
    .rd_luma_column       (),
    .rd_luma_beta         (),
    .rd_luma_tc           (),
    .rd_luma_filter_on    (),
    .is_chroma_issue      (is_chroma_issue),
    .is_chroma_slot       (is_chroma_slot),
    .is_chroma_column     (is_chroma_column),
    .is_chroma_cr         (is_chroma_cr),
    .rd_chroma_active     (),
    .rd_chroma_slot       (),
    .rd_chroma_column     (),
    .rd_chroma_cr         (),
    .rd_chroma_tc         (),
    .rd_chroma_filter_on  (),
    .luma_hand_off_valid  (),
    .luma_hand_off        (),
    .chroma_hand_off_valid(),
    .chroma_hand_off      (),
    .luma_flush_valid     (),
    .luma_flush           (),
    .chroma_flush_valid   (),
    .chroma_flush         (),
    .luma_lane_space      (luma_lane_space),
    .chroma_lane_space    (chroma_lane_space),
    .schedule_idle        ()
  );

  // environment
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
    // the input unit starts a unit only when its lane has space
    assume (!(beat_valid & beat_unit_start & (beat_comp == 2'd0) & !luma_lane_space));
    assume (!(beat_valid & beat_unit_start & (beat_comp != 2'd0) & !chroma_lane_space));
  end

  // chroma issues of the last four cycles, within one picture
  logic [4:1] issued;
  logic [3:0] slot_issued [4:1];

  always_ff @(posedge clk) begin
    if (!rst_n | picture_start) begin
      issued <= '0;
    end else begin
      issued <= {issued[3:1], is_chroma_issue};
    end
    slot_issued[1] <= is_chroma_slot;
    for (int d = 2; d <= 4; d++) begin
      slot_issued[d] <= slot_issued[d-1];
    end
  end

  always_comb begin
    if (started & rst_n) begin
      assert (u_schedule.slot_pointer[1] <= 4'd8);
      if (is_chroma_issue & !picture_start) begin
        assert ((is_chroma_slot != 4'd8) | is_chroma_column);
        for (int d = 1; d <= 4; d++) begin
          if (issued[d]) begin
            assert (is_chroma_slot != slot_issued[d]);
          end
        end
      end

      // induction strengthening
      assert (u_schedule.unit_count[1] <= 2'd2);
      if (u_schedule.unit_count[1] == 2'd0) begin
        assert (u_schedule.slot_pointer[1] == 4'd0);
      end
      if (u_schedule.slot_pointer[1] == 4'd8) begin
        assert (u_schedule.head_row_end[1]);
      end
    end
  end

endmodule
