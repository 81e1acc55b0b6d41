// ======================================================================
// sce_seq_store_index.sv
// Sequencer equivalence with store_index bit 9 held
// ======================================================================

module sce_seq_store_index
  import sce_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          cmd_valid,
  input  logic [OP_WIDTH-1:0]           cmd_op,
  input  logic                          cmd_table,
  input  logic [LOG_SIZE_WIDTH-1:0]     cmd_log_size,
  input  logic                          cmd_slot,
  input  logic                          load_busy,
  input  logic                          word_error,
  input  logic                          entry_valid,
  input  logic [1:0]                    entry_bank,
  input  logic [BANK_ADDRESS_WIDTH-1:0] entry_bank_address,
  input  logic                          store_credit,
  input  logic                          fold_write_hi,
  input  logic [BANK_ADDRESS_WIDTH-1:0] fold_write_address
);

  // ====================================================================
  // Both copies on the same inputs
  // ====================================================================

  // Index 0 is the sequencer as written, index 1 the copy
  logic [1:0]                                          load_start;
  logic [1:0]                                          entry_grant;
  logic [1:0]                                          store_data_valid;
  logic [1:0][BANK_COUNT-1:0]                          store_select;
  logic [1:0][BANK_COUNT-1:0]                          bank_ce;
  logic [1:0][BANK_COUNT-1:0]                          bank_we;
  logic [1:0][BANK_COUNT-1:0]                          bank_write_fold;
  logic [1:0][BANK_COUNT-1:0][BANK_ADDRESS_WIDTH-1:0]  bank_address;
  logic [1:0][8:0]                                     operand_select;
  logic [1:0]                                          mul_enable;
  logic [1:0][3:0]                                     accumulate;
  logic [1:0][4:0]                                     fold_control;
  logic [1:0][LOG_SIZE_WIDTH-1:0]                      pass_log_size;
  logic [1:0]                                          pass_slot;
  logic [1:0][3:0]                                     status;

  sce_seq u_good (
    .clk                (clk),
    .rst                (rst),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_table          (cmd_table),
    .cmd_log_size       (cmd_log_size),
    .cmd_slot           (cmd_slot),
    .load_start         (load_start[0]),
    .load_busy          (load_busy),
    .word_error         (word_error),
    .entry_valid        (entry_valid),
    .entry_bank         (entry_bank),
    .entry_bank_address (entry_bank_address),
    .entry_grant        (entry_grant[0]),
    .store_credit       (store_credit),
    .store_data_valid   (store_data_valid[0]),
    .store_select       (store_select[0]),
    .bank_ce            (bank_ce[0]),
    .bank_we            (bank_we[0]),
    .bank_write_fold    (bank_write_fold[0]),
    .bank_address       (bank_address[0]),
    .operand_load       (operand_select[0][0]),
    .challenge_load     (operand_select[0][1]),
    .select_x_a0        (operand_select[0][2]),
    .select_x_a1        (operand_select[0][3]),
    .select_x_challenge (operand_select[0][4]),
    .select_y_b0        (operand_select[0][5]),
    .select_y_b1        (operand_select[0][6]),
    .select_y_a0        (operand_select[0][7]),
    .select_y_a1        (operand_select[0][8]),
    .mul_enable         (mul_enable[0]),
    .accumulate_clear   (accumulate[0][0]),
    .accumulate_zero    (accumulate[0][1]),
    .accumulate_one     (accumulate[0][2]),
    .accumulate_inf     (accumulate[0][3]),
    .fold_hold_load     (fold_control[0][0]),
    .fold_a_load        (fold_control[0][1]),
    .fold_b_load        (fold_control[0][2]),
    .fold_restart       (fold_control[0][3]),
    .fold_write_advance (fold_control[0][4]),
    .pass_log_size      (pass_log_size[0]),
    .pass_slot          (pass_slot[0]),
    .fold_write_hi      (fold_write_hi),
    .fold_write_address (fold_write_address),
    .busy               (status[0][0]),
    .pass_done          (status[0][1]),
    .sums_update        (status[0][2]),
    .error              (status[0][3])
  );

  sce_seq_mutant u_mutant (
    .clk                (clk),
    .rst                (rst),
    .cmd_valid          (cmd_valid),
    .cmd_op             (cmd_op),
    .cmd_table          (cmd_table),
    .cmd_log_size       (cmd_log_size),
    .cmd_slot           (cmd_slot),
    .load_start         (load_start[1]),
    .load_busy          (load_busy),
    .word_error         (word_error),
    .entry_valid        (entry_valid),
    .entry_bank         (entry_bank),
    .entry_bank_address (entry_bank_address),
    .entry_grant        (entry_grant[1]),
    .store_credit       (store_credit),
    .store_data_valid   (store_data_valid[1]),
    .store_select       (store_select[1]),
    .bank_ce            (bank_ce[1]),
    .bank_we            (bank_we[1]),
    .bank_write_fold    (bank_write_fold[1]),
    .bank_address       (bank_address[1]),
    .operand_load       (operand_select[1][0]),
    .challenge_load     (operand_select[1][1]),
    .select_x_a0        (operand_select[1][2]),
    .select_x_a1        (operand_select[1][3]),
    .select_x_challenge (operand_select[1][4]),
    .select_y_b0        (operand_select[1][5]),
    .select_y_b1        (operand_select[1][6]),
    .select_y_a0        (operand_select[1][7]),
    .select_y_a1        (operand_select[1][8]),
    .mul_enable         (mul_enable[1]),
    .accumulate_clear   (accumulate[1][0]),
    .accumulate_zero    (accumulate[1][1]),
    .accumulate_one     (accumulate[1][2]),
    .accumulate_inf     (accumulate[1][3]),
    .fold_hold_load     (fold_control[1][0]),
    .fold_a_load        (fold_control[1][1]),
    .fold_b_load        (fold_control[1][2]),
    .fold_restart       (fold_control[1][3]),
    .fold_write_advance (fold_control[1][4]),
    .pass_log_size      (pass_log_size[1]),
    .pass_slot          (pass_slot[1]),
    .fold_write_hi      (fold_write_hi),
    .fold_write_address (fold_write_address),
    .busy               (status[1][0]),
    .pass_done          (status[1][1]),
    .sums_update        (status[1][2]),
    .error              (status[1][3])
  );

  // ====================================================================
  // Properties from the first reset on
  // ====================================================================

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started)
      assume (rst);
  end

  // The store index of a 2^k entry table reaches 2^k only with its last
  // read, so bit 9 is set only once a k = 9 store has read every entry.
  // The copies then differ in the bank that the next read would use,
  // which no read follows, and in nothing else.
  always_comb begin
    if (started) begin
      assert (load_start[0] == load_start[1]);
      assert (entry_grant[0] == entry_grant[1]);
      assert (store_data_valid[0] == store_data_valid[1]);
      assert (store_select[0] == store_select[1]);
      assert (bank_ce[0] == bank_ce[1]);
      assert (bank_we[0] == bank_we[1]);
      assert (bank_write_fold[0] == bank_write_fold[1]);
      assert (bank_address[0] == bank_address[1]);
      assert (operand_select[0] == operand_select[1]);
      assert (mul_enable[0] == mul_enable[1]);
      assert (accumulate[0] == accumulate[1]);
      assert (fold_control[0] == fold_control[1]);
      assert (pass_log_size[0] == pass_log_size[1]);
      assert (pass_slot[0] == pass_slot[1]);
      assert (status[0] == status[1]);

      assert (u_good.store_log_size <= 4'(LOG_SIZE_MAX));
      assert (u_good.store_index <= (10'd1 << u_good.store_log_size));
      assert (u_good.store_index != (10'd1 << u_good.store_log_size) || u_good.store_reads_done);
      assert (u_mutant.store_index == {1'b0, u_good.store_index[8:0]});
      assert (u_good.store_read_bank_q == u_mutant.store_read_bank_q || !u_good.store_read_q);

      assert (u_good.pass_active == u_mutant.pass_active);
      assert (u_good.pass_issuing == u_mutant.pass_issuing);
      assert (u_good.pass_fold == u_mutant.pass_fold);
      assert (u_good.pass_then_eval == u_mutant.pass_then_eval);
      assert (u_good.pass_log_size == u_mutant.pass_log_size);
      assert (u_good.pass_slot == u_mutant.pass_slot);
      assert (u_good.pair_index == u_mutant.pair_index);
      assert (u_good.pair_phase == u_mutant.pair_phase);
      assert (u_good.read_stage == u_mutant.read_stage);
      assert (u_good.read_stage_fold == u_mutant.read_stage_fold);
      assert (u_good.read_stage_last == u_mutant.read_stage_last);
      assert (u_good.tag_q == u_mutant.tag_q);
      assert (u_good.tag_delay == u_mutant.tag_delay);
      assert (u_good.fold_last_write_q == u_mutant.fold_last_write_q);
      assert (u_good.eval_last_q == u_mutant.eval_last_q);
      assert (u_good.store_active == u_mutant.store_active);
      assert (u_good.store_reads_done == u_mutant.store_reads_done);
      assert (u_good.store_table == u_mutant.store_table);
      assert (u_good.store_slot == u_mutant.store_slot);
      assert (u_good.store_log_size == u_mutant.store_log_size);
      assert (u_good.store_credits == u_mutant.store_credits);
      assert (u_good.store_read_q == u_mutant.store_read_q);
      assert (u_good.store_read_last_q == u_mutant.store_read_last_q);
      assert (u_good.store_data_last == u_mutant.store_data_last);
      assert (u_good.store_priority == u_mutant.store_priority);
      assert (u_good.fold_read_history == u_mutant.fold_read_history);
    end
  end

endmodule
