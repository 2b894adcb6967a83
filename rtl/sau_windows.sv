module sau_windows import birch_sau_pkg::*; #(
  parameter int LANE_BITS = 3
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 start_valid,
  input  logic [LANE_BITS-1:0] start_lane,
  input  logic                 start_window,
  input  logic                 fill_valid,
  input  logic [LANE_BITS-1:0] fill_lane,
  input  logic                 fill_window,
  input  logic [LANES-1:0]     release_valid,
  input  logic [LANES-1:0]     release_window,
  output logic [2*LANES-1:0]   window_full,
  output logic [2*LANES-1:0]   window_empty
);

  typedef enum logic [1:0] {
    EMPTY    = 2'd0,
    LOADING  = 2'd1,
    FULL     = 2'd2,
    RELEASED = 2'd3
  } window_state_t;

  // the releasing operation reads the window this many edges after admission
  localparam int READ_DELAY = ADMIT_TO_LANE_INPUT + LANE_SRAM_READ_STAGE;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar w = 0; w < 2; w++) begin : g_window
      window_state_t state;
      logic [4:0]    timer;
      logic          start_here;
      logic          fill_here;
      logic          release_here;

      assign start_here = start_valid && start_lane == LANE_BITS'(l) && start_window == 1'(w);
      assign fill_here = fill_valid && fill_lane == LANE_BITS'(l) && fill_window == 1'(w);
      assign release_here = release_valid[l] && release_window[l] == 1'(w);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          state <= EMPTY;
          timer <= 5'd0;
        end else begin
          case (state)
            EMPTY: begin
              if (start_here) begin
                state <= LOADING;
              end
            end
            LOADING: begin
              if (fill_here) begin
                state <= FULL;
              end
            end
            FULL: begin
              if (release_here) begin
                state <= RELEASED;
                timer <= 5'(READ_DELAY - 1);
              end
            end
            RELEASED: begin
              if (timer == 5'd0) begin
                state <= EMPTY;
              end else begin
                timer <= timer - 5'd1;
              end
            end
          endcase
        end
      end

      assign window_full[2*l + w] = state == FULL;
      assign window_empty[2*l + w] = state == EMPTY;
    end
  end

endmodule
