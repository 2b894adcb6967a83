module sau_pulse_decoder import birch_sau_pkg::*; #(
  parameter int LANE_BITS = 3
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        pulse_valid,
  output logic                        pulse_ready,
  input  logic [63:0]                 pulse_data,
  input  logic                        pulse_last,
  input  logic [TILE_ORIGIN_BITS-1:0] tile_x0,
  input  logic [TILE_ORIGIN_BITS-1:0] tile_y0,
  input  logic [2*LANES-1:0]          window_empty,
  output logic                        start_valid,
  output logic [LANE_BITS-1:0]        start_lane,
  output logic                        start_window,
  output logic                        fill_valid,
  output logic [LANE_BITS-1:0]        fill_lane,
  output logic                        fill_window,
  output logic [PARTS-1:0]            load_valid,
  output logic [LANES_PER_PART-1:0]   load_lane,
  output logic                        load_window,
  output logic [1:0]                  load_kind,
  output logic [WORD_ADDR_BITS-1:0]   load_word,
  output logic [63:0]                 load_data,
  output logic                        pulse_error
);

  // The range beat reaches the partition pin two edges after the load
  // register and is written two edges later, so FULL waits four edges.
  localparam int FILL_DELAY = 4;

  typedef enum logic [1:0] {
    HEADER  = 2'd0,
    BODY    = 2'd1,
    DISCARD = 2'd2
  } port_state_t;

  typedef enum logic [1:0] {
    BEAT_HEADER    = 2'd0,
    BEAT_GEOMETRY0 = 2'd1,
    BEAT_GEOMETRY1 = 2'd2,
    BEAT_SAMPLES   = 2'd3
  } beat_kind_t;

  // header fields on the port
  logic [LANE_BITS-1:0] header_lane;
  logic                 header_window;
  logic [6:0]           header_beats;
  logic                 header_lane_bad;
  logic                 header_window_empty;

  assign header_lane = pulse_data[2:0];
  assign header_window = pulse_data[3];
  assign header_beats = pulse_data[17:11];
  assign header_lane_bad = 4'(header_lane) >= 4'(LANES);
  assign header_window_empty = window_empty[{header_lane, header_window}];

  // port handshake
  port_state_t state;
  beat_kind_t  position;
  logic [7:0]  remaining;
  logic        transfer;
  logic        expected_last;

  assign transfer = pulse_valid && pulse_ready;
  assign expected_last = remaining == 8'd1;

  logic       beat_valid;
  beat_kind_t beat_kind;
  logic       beat_end;
  logic       beat_error;
  logic [63:0] beat_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= HEADER;
      position <= BEAT_GEOMETRY0;
      remaining <= 8'd0;
      pulse_ready <= 1'b0;
      beat_valid <= 1'b0;
      beat_kind <= BEAT_HEADER;
      beat_end <= 1'b0;
      beat_error <= 1'b0;
    end else begin
      beat_valid <= 1'b0;
      beat_end <= 1'b0;
      beat_error <= 1'b0;

      case (state)
        HEADER: begin
          if (!pulse_ready) begin
            pulse_ready <= pulse_valid && (header_lane_bad || header_window_empty);
          end else if (transfer) begin
            if (header_lane_bad) begin
              beat_error <= 1'b1;
              state <= pulse_last ? HEADER : DISCARD;
              pulse_ready <= !pulse_last;
            end else begin
              beat_valid <= 1'b1;
              beat_kind <= BEAT_HEADER;
              beat_end <= pulse_last;
              beat_error <= pulse_last;
              state <= pulse_last ? HEADER : BODY;
              pulse_ready <= !pulse_last;
              position <= BEAT_GEOMETRY0;
              remaining <= 8'(header_beats) + 8'd2;
            end
          end
        end

        BODY: begin
          if (transfer) begin
            beat_valid <= 1'b1;
            beat_kind <= position;
            beat_end <= pulse_last || expected_last;
            beat_error <= pulse_last != expected_last;
            remaining <= remaining - 8'd1;
            if (position != BEAT_SAMPLES) begin
              position <= beat_kind_t'(position + 2'd1);
            end
            if (pulse_last) begin
              state <= HEADER;
              pulse_ready <= 1'b0;
            end else if (expected_last) begin
              state <= DISCARD;
            end
          end
        end

        default: begin
          if (transfer && pulse_last) begin
            state <= HEADER;
            pulse_ready <= 1'b0;
          end
        end
      endcase
    end
  end

  // the header claims its window as it is taken
  assign start_valid = transfer && state == HEADER && !header_lane_bad;
  assign start_lane = header_lane;
  assign start_window = header_window;

  logic beat_clk;

  clock_gate u_beat_gate (
    .clk(clk),
    .en(transfer && state != DISCARD),
    .test_en(test_mode),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= pulse_data;
  end

  // record context
  logic [LANE_BITS-1:0] record_lane;
  logic                 record_window;
  logic [6:0]           record_first_word;
  logic [7:0]           record_word;
  logic                 record_loaded;
  logic                 range_due;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_lane <= '0;
      record_window <= 1'b0;
      record_first_word <= 7'd0;
      record_word <= 8'd0;
      record_loaded <= 1'b0;
      range_due <= 1'b0;
    end else begin
      range_due <= beat_valid && beat_end;
      if (beat_valid && beat_kind == BEAT_HEADER) begin
        record_lane <= beat_data[2:0];
        record_window <= beat_data[3];
        record_first_word <= beat_data[10:4];
        record_word <= {1'b0, beat_data[10:4]};
        record_loaded <= 1'b0;
      end else if (beat_valid && beat_kind == BEAT_SAMPLES) begin
        record_word <= record_word + 8'd1;
        record_loaded <= 1'b1;
      end
    end
  end

  // geometry
  function automatic logic [COORD_BITS-1:0] saturate(input logic [TILE_ORIGIN_BITS:0] value);
    logic [TILE_ORIGIN_BITS-COORD_BITS+1:0] high;
    high = value[TILE_ORIGIN_BITS:COORD_BITS-1];
    if (high == '0 || high == '1) begin
      return value[COORD_BITS-1:0];
    end
    return {value[TILE_ORIGIN_BITS], {(COORD_BITS - 1){!value[TILE_ORIGIN_BITS]}}};
  endfunction

  logic [TILE_ORIGIN_BITS:0] offset_x;
  logic [TILE_ORIGIN_BITS:0] offset_y;
  logic [TILE_ORIGIN_BITS:0] offset_z;

  assign offset_x = {tile_x0[TILE_ORIGIN_BITS-1], tile_x0} - {beat_data[23], beat_data[23:0]};
  assign offset_y = {tile_y0[TILE_ORIGIN_BITS-1], tile_y0} - {beat_data[47], beat_data[47:24]};
  assign offset_z = '0 - {beat_data[23], beat_data[23:0]};

  // range of the words actually written
  logic [7:0] range_first;
  logic [7:0] range_last;

  assign range_first = {record_first_word, 1'b0};
  assign range_last = record_word[7] ? 8'hff : {record_word[6:0] - 7'd1, 1'b1};

  // load beat
  logic                      next_load;
  logic [LANE_BITS-1:0]      next_lane;
  logic [1:0]                next_kind;
  logic [63:0]               next_data;
  logic                      sample_dropped;

  assign sample_dropped = beat_valid && beat_kind == BEAT_SAMPLES && record_word[7];
  assign next_lane = record_lane;

  always_comb begin
    next_load = 1'b0;
    next_kind = LOAD_SAMPLES;
    next_data = beat_data;
    if (range_due) begin
      next_load = 1'b1;
      next_kind = LOAD_RANGE;
      next_data = {47'd0, !record_loaded, range_last, range_first};
    end else if (beat_valid) begin
      case (beat_kind)
        BEAT_GEOMETRY0: begin
          next_load = 1'b1;
          next_kind = LOAD_GEOMETRY0;
          next_data = {4'd0, beat_data[63:48], saturate(offset_y), saturate(offset_x)};
        end
        BEAT_GEOMETRY1: begin
          next_load = 1'b1;
          next_kind = LOAD_GEOMETRY1;
          next_data = {18'd0, beat_data[47:24], saturate(offset_z)};
        end
        BEAT_SAMPLES: begin
          next_load = !record_word[7];
        end
        default: begin
          next_load = 1'b0;
        end
      endcase
    end
  end

  logic load_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= '0;
      pulse_error <= 1'b0;
    end else begin
      for (int p = 0; p < PARTS; p++) begin
        load_valid[p] <= next_load && 32'(next_lane) / LANES_PER_PART == p;
      end
      pulse_error <= beat_error || sample_dropped;
    end
  end

  clock_gate u_load_gate (
    .clk(clk),
    .en(next_load),
    .test_en(test_mode),
    .gclk(load_clk)
  );

  always_ff @(posedge load_clk) begin
    for (int k = 0; k < LANES_PER_PART; k++) begin
      load_lane[k] <= 32'(next_lane) % LANES_PER_PART == k;
    end
    load_window <= record_window;
    load_kind <= next_kind;
    load_word <= record_word[6:0];
    load_data <= next_data;
  end

  // FULL after the range is written
  logic [FILL_DELAY-1:0] fill_pipe_valid;
  logic [LANE_BITS-1:0]  fill_pipe_lane [FILL_DELAY];
  logic [FILL_DELAY-1:0] fill_pipe_window;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_pipe_valid <= '0;
    end else begin
      fill_pipe_valid <= {fill_pipe_valid[FILL_DELAY-2:0], range_due};
    end
  end

  always_ff @(posedge clk) begin
    fill_pipe_lane[0] <= record_lane;
    fill_pipe_window[0] <= record_window;
    for (int s = 1; s < FILL_DELAY; s++) begin
      fill_pipe_lane[s] <= fill_pipe_lane[s-1];
      fill_pipe_window[s] <= fill_pipe_window[s-1];
    end
  end

  assign fill_valid = fill_pipe_valid[FILL_DELAY-1];
  assign fill_lane = fill_pipe_lane[FILL_DELAY-1];
  assign fill_window = fill_pipe_window[FILL_DELAY-1];

endmodule
