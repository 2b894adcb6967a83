module scan_shift_checker #(
  parameter int CHAINS = 4,
  parameter int MARGIN = 16
) (
  input  logic              clk,
  input  logic [CHAINS-1:0] scan_out,
  output logic [CHAINS-1:0] scan_in
);

  int length [CHAINS] = '{default: 0};
  int listed [CHAINS] = '{default: 0};
  int segment;
  bit walking [];
  int misses;

  // lines of "port domain position flop"; offset moves a partition's chains to its top ports
  task automatic read_chains(input string path, input int offset);
    int file;
    int port;
    int position;
    string line;
    string domain;
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot read the chain list %s", path);
    end
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "%d %s %d", port, domain, position) != 3) begin
        continue;
      end
      port = port + offset;
      if (port < 0 || port >= CHAINS) begin
        $fatal(1, "%s names scan port %0d, the level has %0d", path, port, CHAINS);
      end
      listed[port]++;
      if (position + 1 > length[port]) begin
        length[port] = position + 1;
      end
    end
    $fclose(file);
  endtask

  function automatic logic stream_bit(int chain, int index);
    int part;
    int place;
    logic walking_one;
    part = index / segment;
    place = index % segment;
    walking_one = place >= chain && walking[place - chain];
    case (part)
      1: return walking_one;
      2, 3: return !walking_one;
      default: return 1'((place + chain) % 2);
    endcase
  endfunction

  // the delay at which the walking segments come out whole, or -1
  function automatic int seen_length(bit out[], int chain, int edges);
    for (int delay = 1; delay < 2 * segment; delay++) begin
      int index;
      for (index = segment; index < 3 * segment && index + delay - 1 < edges; index++) begin
        if (out[index + delay - 1] != stream_bit(chain, index)) begin
          break;
        end
      end
      if (index == 3 * segment) begin
        return delay;
      end
    end
    return -1;
  endfunction

  // alternating bits, a walking one, then a walking zero twice, so that a reset reached by shift data clears ones
  task automatic shift_and_check();
    int longest;
    int edges;
    int compared [CHAINS];
    int wrong [CHAINS];
    int first_wrong [CHAINS];
    bit out [CHAINS][];
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] > longest) begin
        longest = length[chain];
      end
      compared[chain] = 0;
      wrong[chain] = 0;
      first_wrong[chain] = -1;
    end
    segment = longest + MARGIN;
    walking = new[segment];
    for (int place = 0, step = 1; place < segment; place += step, step++) begin
      walking[place] = 1'b1;
    end
    edges = 4 * segment + longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      out[chain] = new[edges];
    end

    @(negedge clk);
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream_bit(chain, edge_index);
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        out[chain][edge_index] = scan_out[chain] === 1'b1;
        index = edge_index - length[chain] + 1;
        if (length[chain] == 0 || index < 0) begin
          continue;
        end
        compared[chain]++;
        if (scan_out[chain] !== stream_bit(chain, index)) begin
          wrong[chain]++;
          if (first_wrong[chain] < 0) begin
            first_wrong[chain] = edge_index;
          end
        end
      end
    end

    misses = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0 || listed[chain] != length[chain] || wrong[chain] != 0) begin
        misses++;
        $display("MISS  chain %0d: %0d flops listed over %0d positions, %0d of %0d bits wrong from edge %0d, length seen %0d",
                 chain, listed[chain], length[chain], wrong[chain], compared[chain], first_wrong[chain],
                 seen_length(out[chain], chain, edges));
      end else begin
        $display("ok    chain %0d: %0d flops, %0d bits out after exactly %0d edges", chain, length[chain],
                 compared[chain], length[chain]);
      end
    end
    $display("scan shift: %0d chains, %0d edges, %0d misses", CHAINS, edges, misses);
  endtask

endmodule
