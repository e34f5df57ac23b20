// ============================================================================
// count_preload.sv
// Built-up counts loaded into the SRAM arrays, arrays read back
// ============================================================================

`timescale 1ns/1ps

// Bound into every SRAM model, outside the bench. The bench is reached upwards
// by its module name serow_tb, which finds it as the top and as the instance
// in the window_dump, power_dump and power_marks tops alike.
module count_preload;

  localparam int BANKS = 12;

  int bank = -1;

  // Bank number from the instance path, g_bank[N] in the RTL and the netlist
  initial begin
    string path;
    path = $sformatf("%m");
    for (int k = 0; k + 7 < path.len(); k++)
      if (path.substr(k, k + 6) == "g_bank[") begin
        bank = 0;
        for (int d = k + 7; d < path.len() && path[d] >= "0" && path[d] <= "9"; d++)
          bank = 10 * bank + (path[d] - "0");
        break;
      end
  end

  // Words of the array, 256 or 512 by the macro of the level
  int words = 2 ** SRAM_1P_behavioral_bm_bist.P_ADDR_WIDTH;

  initial begin
    wait (serow_tb.preload_request);
    for (int word = 0; word < words; word++)
      SRAM_1P_behavioral_bm_bist.memory[word] = serow_tb.built_word(word);
    serow_tb.preloads_done++;
  end

  initial begin
    int differing;
    wait (serow_tb.arrays_request);
    differing = 0;
    if (bank < 0 || bank >= BANKS) begin
      serow_tb.fail($sformatf("count_preload: no bank number in %m"));
    end else begin
      for (int word = 0; word < words; word++)
        if (SRAM_1P_behavioral_bm_bist.memory[word] !== serow_tb.model_word(bank, word)) begin
          if (differing < 4)
            serow_tb.fail($sformatf("count_preload: bank %0d word %02h holds %016h, the model %016h", bank, word,
                                    SRAM_1P_behavioral_bm_bist.memory[word], serow_tb.model_word(bank, word)));
          differing++;
        end
      if (differing > 4)
        serow_tb.fail($sformatf("count_preload: bank %0d has %0d words unlike the model", bank, differing));
    end
    serow_tb.arrays_compared++;
    if (serow_tb.arrays_compared == BANKS)
      $display("count_preload: %0d arrays compared with the model", serow_tb.arrays_compared);
  end

endmodule

bind SRAM_1P_behavioral_bm_bist count_preload count_preload ();
