module sau_sweep import birch_sau_pkg::*; (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      parts_running,
  input  logic                      cmd_unload,
  input  logic                      skid_empty,
  input  logic                      admit_busy,
  input  logic [3:0]                admitted_updates,
  input  logic [BANKS-1:0]          wr_done,
  input  logic                      credit_ok,
  input  logic                      tile_done,
  output logic                      hold_next,
  output logic                      issue,
  output logic [BANKS-1:0]          clear_valid,
  output logic [BANK_ADDR_BITS-1:0] clear_addr,
  output logic                      collect,
  output logic                      unloading
);

  // a clear registered here is written six edges later
  localparam logic [2:0] TAIL_EDGES = 3'd5;

  typedef enum logic [2:0] {
    WAIT_PARTS = 3'd0,
    CLEAR      = 3'd1,
    TAIL       = 3'd2,
    IDLE       = 3'd3,
    DRAIN      = 3'd4,
    SWEEP      = 3'd5
  } sweep_state_t;

  function automatic logic [2:0] ones(input logic [BANKS-1:0] bits);
    logic [2:0] count;
    count = 3'd0;
    for (int k = 0; k < BANKS; k++) begin
      count = count + 3'(bits[k]);
    end
    return count;
  endfunction

  // updates admitted but not yet written
  logic [7:0] in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= 8'd0;
    end else begin
      in_flight <= in_flight + 8'(admitted_updates) - 8'(ones(wr_done));
    end
  end

  // unload command
  logic command;
  logic pending;

  assign command = cmd_unload && !unloading;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unloading <= 1'b0;
    end else if (command) begin
      unloading <= 1'b1;
    end else if (tile_done) begin
      unloading <= 1'b0;
    end
  end

  // sequence
  sweep_state_t state;
  sweep_state_t state_next;
  logic [9:0]   pixel;
  logic [2:0]   tail;
  logic         drained;
  logic         last_issue;

  assign drained = skid_empty && !admit_busy && in_flight == 8'd0;
  assign issue = state == SWEEP && credit_ok;
  assign last_issue = (state == CLEAR && pixel[7:0] == 8'hff) || (issue && pixel == 10'h3ff);

  always_comb begin
    state_next = state;
    case (state)
      WAIT_PARTS: begin
        if (parts_running) begin
          state_next = CLEAR;
        end
      end
      CLEAR: begin
        if (last_issue) begin
          state_next = TAIL;
        end
      end
      TAIL: begin
        if (tail == 3'd0) begin
          state_next = (pending || command) ? DRAIN : IDLE;
        end
      end
      IDLE: begin
        if (command) begin
          state_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drained) begin
          state_next = SWEEP;
        end
      end
      SWEEP: begin
        if (last_issue) begin
          state_next = TAIL;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  assign hold_next = state_next != IDLE;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= WAIT_PARTS;
      pixel <= 10'd0;
      tail <= 3'd0;
      pending <= 1'b0;
      collect <= 1'b0;
      clear_valid <= '0;
    end else begin
      state <= state_next;
      pending <= (pending || command) && state_next != DRAIN;

      if (state == TAIL && tail == 3'd0) begin
        collect <= 1'b1;
      end

      if (last_issue) begin
        tail <= TAIL_EDGES;
      end else if (tail != 3'd0) begin
        tail <= tail - 3'd1;
      end

      // clears: all banks at once after reset, one pixel at a time to unload
      clear_valid <= '0;
      if (state == CLEAR) begin
        clear_valid <= '1;
        pixel <= last_issue ? 10'd0 : pixel + 10'd1;
      end else if (issue) begin
        for (int b = 0; b < BANKS; b++) begin
          clear_valid[b] <= pixel[1:0] == 2'(b);
        end
        pixel <= pixel + 10'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    clear_addr <= (state == CLEAR) ? pixel[7:0] : pixel[9:2];
  end

endmodule
