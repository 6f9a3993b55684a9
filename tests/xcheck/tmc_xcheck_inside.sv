// RTL view of the four-state check: fills the lookup and weight SRAMs and probes the state behind the candidate port.
module tmc_xcheck_inside #(
  parameter int HIDDEN = 6
) (
  input  logic clk,
  input  logic check,
  input  logic fill,
  output int   columns,
  output int   words,
  output int   probes,
  output int   findings
);

  import tmc_xcheck_pkg::*;

  localparam int REPORTED = 40;   // registers named in the log

  assign columns = HIDDEN;

  // SRAM FILL
  // A backdoor fill: the macro models' arrays are written directly while run
  // is clear and no SRAM is in use, so that every valid pair has a known score.
  initial words = 0;

  for (genvar s = 0; s < 4; s++) begin : g_lookup
    always @(posedge fill) begin
      for (int index = 0; index < LOOKUP_WORDS; index++) begin
        tmc_xcheck_tb.dut.g_station[s].u_station.u_lut_a.u_macro.memory[index] = lookup_word(s, 0, index);
        tmc_xcheck_tb.dut.g_station[s].u_station.u_lut_b.u_macro.memory[index] = lookup_word(s, 1, index);
      end
      words += 2 * LOOKUP_WORDS;
    end
  end

  for (genvar j = 0; j < HIDDEN; j++) begin : g_weight
    always @(posedge fill) begin
      for (int row = 0; row < WEIGHT_WORDS; row++)
        tmc_xcheck_tb.dut.u_mlp_array.g_column[j].u_sram.u_macro.mem[row] = weight_word(j, row);
      words += WEIGHT_WORDS;
    end
  end

  always @(posedge fill) begin
    for (int row = 0; row < WEIGHT_WORDS; row++)
      tmc_xcheck_tb.dut.u_output_layer.u_sram.u_macro.mem[row] = weight_word(OUTPUT_COLUMN, row);
    words += WEIGHT_WORDS;
  end

  // FINDINGS
  // Each register is named once, at its first unknown sample.
  bit named [string];

  initial begin
    probes = 0;
    findings = 0;
  end

  function automatic void probe(input string name, input bit unknown);
    probes++;
    if (!unknown)
      return;
    findings++;
    if (!named.exists(name) && named.num() < REPORTED) begin
      named[name] = 1'b1;
      $display("xcheck: %s unknown at %0.3f ns, core cycle %0d", name, $realtime, tmc_xcheck_tb.core_cycle);
    end
  endfunction

  // WINNER STATE
  // Registers with a reset must be known in every cycle. The stored score,
  // rank and owner of a stub are loaded only by a write, so they must be known
  // from the first write of their entry on, and the update and result
  // registers from their first load. current_score_q and current_rank_q are
  // read only while the entry is owned.
  bit updated;
  bit resolved;

  always @(negedge clk) begin
    if (tmc_xcheck_tb.dut.u_winner.update_live_q === 1'b1)
      updated = 1'b1;
    if (tmc_xcheck_tb.dut.u_winner.result_valid === 1'b1)
      resolved = 1'b1;
    if (check) begin
      probe("u_winner.owned_q", $isunknown(tmc_xcheck_tb.dut.u_winner.owned_q));
      probe("u_winner.update_live_q", $isunknown(tmc_xcheck_tb.dut.u_winner.update_live_q));
      probe("u_winner.slot_q", $isunknown(tmc_xcheck_tb.dut.u_winner.slot_q));
      probe("u_winner.bank_q", $isunknown(tmc_xcheck_tb.dut.u_winner.bank_q));
      probe("u_winner.open_q", $isunknown(tmc_xcheck_tb.dut.u_winner.open_q));
      probe("u_winner.resolve_q", $isunknown(tmc_xcheck_tb.dut.u_winner.resolve_q));
      probe("u_winner.resolve_bank_q", $isunknown(tmc_xcheck_tb.dut.u_winner.resolve_bank_q));
      probe("u_winner.result_valid", $isunknown(tmc_xcheck_tb.dut.u_winner.result_valid));
      if (updated) begin
        probe("u_winner.update_entry_q", $isunknown(tmc_xcheck_tb.dut.u_winner.update_entry_q));
        probe("u_winner.update_score_q", $isunknown(tmc_xcheck_tb.dut.u_winner.update_score_q));
        probe("u_winner.update_rank_q", $isunknown(tmc_xcheck_tb.dut.u_winner.update_rank_q));
        probe("u_winner.update_slot_q", $isunknown(tmc_xcheck_tb.dut.u_winner.update_slot_q));
        probe("u_winner.current_owned_q", $isunknown(tmc_xcheck_tb.dut.u_winner.current_owned_q));
      end
      if (tmc_xcheck_tb.dut.u_winner.update_live_q === 1'b1 && tmc_xcheck_tb.dut.u_winner.current_owned_q === 1'b1) begin
        probe("u_winner.current_score_q", $isunknown(tmc_xcheck_tb.dut.u_winner.current_score_q));
        probe("u_winner.current_rank_q", $isunknown(tmc_xcheck_tb.dut.u_winner.current_rank_q));
      end
      if (resolved) begin
        probe("u_winner.result_bank", $isunknown(tmc_xcheck_tb.dut.u_winner.result_bank));
        probe("u_winner.result_survive", $isunknown(tmc_xcheck_tb.dut.u_winner.result_survive));
        probe("u_winner.result_mask", $isunknown(tmc_xcheck_tb.dut.u_winner.result_mask));
      end
    end
  end

  for (genvar e = 0; e < 64; e++) begin : g_entry
    bit written;

    always @(negedge clk) begin
      if (tmc_xcheck_tb.dut.u_winner.owned_q[e] === 1'b1)
        written = 1'b1;
      if (check && written) begin
        probe($sformatf("u_winner.g_entry[%0d].score_q", e), $isunknown(tmc_xcheck_tb.dut.u_winner.g_entry[e].score_q));
        probe($sformatf("u_winner.g_entry[%0d].rank_q", e), $isunknown(tmc_xcheck_tb.dut.u_winner.g_entry[e].rank_q));
        probe($sformatf("u_winner.g_entry[%0d].owner_q", e), $isunknown(tmc_xcheck_tb.dut.u_winner.g_entry[e].owner_q));
      end
    end
  end

  // EVENT CONTROL
  always @(negedge clk) begin
    if (check) begin
      probe("u_event_ctrl.count_events", $isunknown(tmc_xcheck_tb.dut.u_event_ctrl.count_events));
      probe("u_event_ctrl.count_overruns", $isunknown(tmc_xcheck_tb.dut.u_event_ctrl.count_overruns));
      probe("u_event_ctrl.count_sof_errors", $isunknown(tmc_xcheck_tb.dut.u_event_ctrl.count_sof_errors));
      probe("u_event_ctrl.count_stray", $isunknown(tmc_xcheck_tb.dut.u_event_ctrl.count_stray));
      probe("u_event_ctrl.step_events", $isunknown(tmc_xcheck_tb.dut.u_event_ctrl.step_events));
      probe("u_event_ctrl.step_overruns", $isunknown(tmc_xcheck_tb.dut.u_event_ctrl.step_overruns));
      probe("u_event_ctrl.step_sof_errors", $isunknown(tmc_xcheck_tb.dut.u_event_ctrl.step_sof_errors));
      probe("u_event_ctrl.step_stray", $isunknown(tmc_xcheck_tb.dut.u_event_ctrl.step_stray));
      probe("u_event_ctrl.age", $isunknown(tmc_xcheck_tb.dut.u_event_ctrl.age));
      probe("u_event_ctrl.parity", $isunknown(tmc_xcheck_tb.dut.u_event_ctrl.parity));
      probe("u_event_ctrl.flight_count", $isunknown(tmc_xcheck_tb.dut.u_event_ctrl.flight_count));
    end
  end

  // CANDIDATE STAGE
  // bank_q and mask_q load one edge after the winner result, and track_q one
  // edge after valid_q[3], so each is probed from the sample after its first
  // load.
  bit result_loaded;
  bit track_loaded;

  always @(negedge clk) begin
    if (check) begin
      probe("u_cand_out.issuing_q", $isunknown(tmc_xcheck_tb.dut.u_cand_out.issuing_q));
      probe("u_cand_out.count_q", $isunknown(tmc_xcheck_tb.dut.u_cand_out.count_q));
      probe("u_cand_out.pending_q", $isunknown(tmc_xcheck_tb.dut.u_cand_out.pending_q));
      probe("u_cand_out.trk_rd_en", $isunknown(tmc_xcheck_tb.dut.u_cand_out.trk_rd_en));
      probe("u_cand_out.trk_rd_bank", $isunknown(tmc_xcheck_tb.dut.u_cand_out.trk_rd_bank));
      probe("u_cand_out.trk_rd_slot", $isunknown(tmc_xcheck_tb.dut.u_cand_out.trk_rd_slot));
      probe("u_cand_out.valid_q", $isunknown(tmc_xcheck_tb.dut.u_cand_out.valid_q));
      probe("u_cand_out.sof_q", $isunknown(tmc_xcheck_tb.dut.u_cand_out.sof_q));
      probe("u_cand_out.last_q", $isunknown(tmc_xcheck_tb.dut.u_cand_out.last_q));
      probe("u_cand_out.slot_q", $isunknown({tmc_xcheck_tb.dut.u_cand_out.slot_q[2], tmc_xcheck_tb.dut.u_cand_out.slot_q[3],
                                             tmc_xcheck_tb.dut.u_cand_out.slot_q[4]}));
      probe("u_cand_out.frame_done", $isunknown(tmc_xcheck_tb.dut.u_cand_out.frame_done));
      if (result_loaded) begin
        probe("u_cand_out.bank_q", $isunknown(tmc_xcheck_tb.dut.u_cand_out.bank_q));
        probe("u_cand_out.mask_q", $isunknown(tmc_xcheck_tb.dut.u_cand_out.mask_q));
      end
      if (track_loaded)
        probe("u_cand_out.track_q", $isunknown(tmc_xcheck_tb.dut.u_cand_out.track_q));
    end
    if (tmc_xcheck_tb.dut.u_cand_out.result_valid === 1'b1)
      result_loaded = 1'b1;
    if (tmc_xcheck_tb.dut.u_cand_out.valid_q[3] === 1'b1)
      track_loaded = 1'b1;
  end

endmodule
