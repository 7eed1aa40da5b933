// ============================================================================
// mrc_pairing.sv  Pairs the branches' symbols into output slots
// ============================================================================
module mrc_pairing (
  input  logic clk,
  input  logic rst_n,
  input  logic lock_a,
  input  logic lock_b,
  input  logic symbol_ready_a,
  input  logic symbol_ready_b,
  input  logic slot_free,
  output logic slot_start,
  output logic slot_use_a,
  output logic slot_use_b
);

  // A quarter of a 126,720-cycle symbol
  localparam logic [15:0] PARTNER_WINDOW = 16'd31680;

  logic        locked_a;
  logic        locked_b;
  logic        ready_a;
  logic        ready_b;
  logic        pending_a;
  logic        pending_b;
  logic        expired_a;
  logic        expired_b;
  logic        live_a;
  logic        live_b;
  logic [15:0] age_a;
  logic [15:0] age_b;
  logic [15:0] age_next_a;
  logic [15:0] age_next_b;
  logic [15:0] age_difference;
  logic        older_a;
  logic        in_window;
  logic        window_open_a;
  logic        window_open_b;
  logic        partners;
  logic        wait_for_b;
  logic        wait_for_a;
  logic        use_a;
  logic        use_b;
  logic        start;
  logic        taken_a;
  logic        taken_b;
  logic        count_a;
  logic        count_b;

  // Input registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked_a <= 1'b0;
      locked_b <= 1'b0;
      ready_a  <= 1'b0;
      ready_b  <= 1'b0;
    end else begin
      locked_a <= lock_a;
      locked_b <= lock_b;
      ready_a  <= symbol_ready_a;
      ready_b  <= symbol_ready_b;
    end
  end

  // Slot decision
  // The age compares are held in registers (older_a, in_window and
  // window_open_*) that are updated with the ages, so the decision is a few
  // gates deep. They are exact whenever the symbols they describe are pending.
  // A pending symbol of a branch that has lost lock is never sent and is
  // dropped in the next cycle, so each symbol leaves once, from the branch
  // that is still locked.
  //
  // The estimator releases a ready symbol 65,536 cycles after it is ready,
  // and a stream started after that would read a history that the next
  // symbol is updating. A pending symbol is therefore dropped once its age
  // reaches 64,512, ahead of the release.
  assign expired_a  = &age_a[15:10];
  assign expired_b  = &age_b[15:10];
  assign live_a     = pending_a && locked_a && !expired_a;
  assign live_b     = pending_b && locked_b && !expired_b;
  assign partners   = live_a && live_b && in_window;

  // A lone symbol waits for a locked partner until the window closes
  assign wait_for_b = live_a && !pending_b && locked_b && window_open_a;
  assign wait_for_a = live_b && !pending_a && locked_a && window_open_b;

  always_comb begin
    use_a = 1'b0;
    use_b = 1'b0;
    if (partners) begin
      use_a = 1'b1;
      use_b = 1'b1;
    end else if (live_a && live_b) begin
      use_a = older_a;
      use_b = !older_a;
    end else if (live_a && !wait_for_b) begin
      use_a = 1'b1;
    end else if (live_b && !wait_for_a) begin
      use_b = 1'b1;
    end
  end

  // The slot is still seen free in the cycle after a start, because the
  // start reaches the combiner through a register.
  assign start   = slot_free && !slot_start && (use_a || use_b);
  assign taken_a = start && use_a;
  assign taken_b = start && use_b;

  // Next ages
  assign count_a = !ready_a && !taken_a && pending_a;
  assign count_b = !ready_b && !taken_b && pending_b;

  always_comb begin
    age_next_a = age_a;
    if (ready_a)
      age_next_a = '0;
    else if (count_a)
      age_next_a = age_a + 16'd1;
  end

  always_comb begin
    age_next_b = age_b;
    if (ready_b)
      age_next_b = '0;
    else if (count_b)
      age_next_b = age_b + 16'd1;
  end

  // Pending symbols and their ages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_a <= 1'b0;
      pending_b <= 1'b0;
      age_a     <= '0;
      age_b     <= '0;
    end else begin
      if (ready_a)
        pending_a <= 1'b1;
      else if (taken_a || !locked_a || expired_a)
        pending_a <= 1'b0;

      if (ready_b)
        pending_b <= 1'b1;
      else if (taken_b || !locked_b || expired_b)
        pending_b <= 1'b0;

      age_a <= age_next_a;
      age_b <= age_next_b;
    end
  end

  // Age compares
  // While both symbols are pending their ages count together, so the
  // difference only shrinks once one of them is no longer pending. A new symbol
  // reloads the difference from the other age.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age_difference <= '0;
      older_a        <= 1'b1;
      in_window      <= 1'b1;
      window_open_a  <= 1'b1;
      window_open_b  <= 1'b1;
    end else begin
      if (ready_a && ready_b) begin
        age_difference <= '0;
        older_a        <= 1'b1;
        in_window      <= 1'b1;
      end else if (ready_a) begin
        age_difference <= age_next_b;
        older_a        <= !count_b && (age_b == 16'd0);
        in_window      <= count_b ? (age_b < PARTNER_WINDOW) : (age_b <= PARTNER_WINDOW);
      end else if (ready_b) begin
        age_difference <= age_next_a;
        older_a        <= 1'b1;
        in_window      <= count_a ? (age_a < PARTNER_WINDOW) : (age_a <= PARTNER_WINDOW);
      end else if (count_a != count_b) begin
        age_difference <= age_difference - 16'd1;
        older_a        <= older_a || (count_a && age_difference == 16'd1);
        in_window      <= in_window || (age_difference == PARTNER_WINDOW + 16'd1);
      end

      if (ready_a)
        window_open_a <= 1'b1;
      else if (count_a)
        window_open_a <= (age_a < PARTNER_WINDOW - 16'd1);

      if (ready_b)
        window_open_b <= 1'b1;
      else if (count_b)
        window_open_b <= (age_b < PARTNER_WINDOW - 16'd1);
    end
  end

  // Slot registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_start <= 1'b0;
      slot_use_a <= 1'b0;
      slot_use_b <= 1'b0;
    end else begin
      slot_start <= start;
      slot_use_a <= use_a;
      slot_use_b <= use_b;
    end
  end

endmodule
