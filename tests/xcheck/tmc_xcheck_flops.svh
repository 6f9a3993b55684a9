  // FINDINGS
  // Each flop is named once, at its first unknown sample.
  bit named [string];

  initial begin
    probes = 0;
    findings = 0;
  end

  // CHECK
  // Flops with a reset must be known in every cycle, the stored score, rank
  // and owner of a stub from the first write of its entry on, the update and
  // result flops from their first load, and current_score_q and current_rank_q
  // while the owned entry under update is read. The masks are built at the
  // first sample, once the tables are filled.
  bit [FLOPS-1:0] always_due;
  bit [FLOPS-1:0] update_due;
  bit [FLOPS-1:0] current_due;
  bit [FLOPS-1:0] result_due;
  bit [FLOPS-1:0] entry_due [64];
  bit [FLOPS-1:0] due;
  bit [63:0]      written;
  bit             updated;
  bit             resolved;
  bit             ready;

  always @(negedge clk) begin
    bit [FLOPS-1:0] mask;

    if (!ready) begin
      for (int k = 0; k < FLOPS; k++) begin
        case (kinds[k])
          ALWAYS:  always_due[k] = 1'b1;
          ENTRY:   entry_due[entries[k]][k] = 1'b1;
          UPDATE:  update_due[k] = 1'b1;
          CURRENT: current_due[k] = 1'b1;
          RESULT:  result_due[k] = 1'b1;
        endcase
      end
      due = always_due;
      ready = 1'b1;
    end

    for (int e = 0; e < 64; e++) begin
      if (!written[e] && owned[e] === 1'b1) begin
        written[e] = 1'b1;
        due |= entry_due[e];
      end
    end
    if (!updated && update_live === 1'b1) begin
      updated = 1'b1;
      due |= update_due;
    end
    if (!resolved && result_valid === 1'b1) begin
      resolved = 1'b1;
      due |= result_due;
    end

    if (check) begin
      mask = due;
      if (update_live === 1'b1 && current_owned === 1'b1)
        mask |= current_due;
      probes += $countones(mask);
      if ($isunknown(value & mask)) begin
        for (int k = 0; k < FLOPS; k++) begin
          if (mask[k] && $isunknown(value[k])) begin
            findings++;
            if (!named.exists(names[k]) && named.num() < REPORTED) begin
              named[names[k]] = 1'b1;
              $display("xcheck: %s unknown at %0.3f ns, core cycle %0d", names[k], $realtime, tmc_xcheck_tb.core_cycle);
            end
          end
        end
      end
    end
  end
