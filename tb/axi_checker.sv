module axi_checker (
  input  logic        axi_clk,
  input  logic        enable,
  input  logic        quiet,
  input  logic        resetting,
  input  logic        master_abort,
  input  logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  output int          errors
);

  int addresses;
  int data_beats;
  int responses;
  int reads;
  int read_responses;
  logic aw_held;
  logic w_held;
  logic ar_held;
  logic b_held;
  logic r_held;
  logic [11:0] aw_value;
  logic [35:0] w_value;
  logic [11:0] ar_value;
  logic [1:0] b_value;
  logic [33:0] r_value;

  initial begin
    errors = 0;
    addresses = 0;
    data_beats = 0;
    responses = 0;
    reads = 0;
    read_responses = 0;
  end

  task automatic report(input string message);
    errors++;
    $display("[%0.3f ns] ERROR AXI: %s", $realtime, message);
  endtask

  always @(posedge axi_clk) begin
    if (enable) begin
      if (quiet) begin
        if ({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid} !== 5'b0)
          report($sformatf("awready %b wready %b arready %b bvalid %b rvalid %b while the slave is in reset",
                           s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));

        // an access caught by the reset is abandoned
        addresses = responses;
        data_beats = responses;
        reads = read_responses;
      end else begin
        // slave holds its responses
        if (!resetting && b_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_value))
          report("bvalid or bresp changed before the response was taken");
        if (!resetting && r_held && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_value))
          report("rvalid, rresp or rdata changed before the response was taken");

        // master holds its requests
        if (!resetting && !master_abort) begin
          if (aw_held && (s_axi_awvalid !== 1'b1 || s_axi_awaddr !== aw_value))
            report("awvalid or awaddr changed before the transfer");
          if (w_held && (s_axi_wvalid !== 1'b1 || {s_axi_wstrb, s_axi_wdata} !== w_value))
            report("wvalid, wstrb or wdata changed before the transfer");
          if (ar_held && (s_axi_arvalid !== 1'b1 || s_axi_araddr !== ar_value))
            report("arvalid or araddr changed before the transfer");
        end

        // a response needs its own request
        if (s_axi_bvalid === 1'b1 && (addresses <= responses || data_beats <= responses))
          report("bvalid with no write waiting for a response");
        if (s_axi_rvalid === 1'b1 && reads <= read_responses)
          report("rvalid with no read waiting for a response");

        if (s_axi_bvalid && s_axi_bready)
          responses++;
        if (s_axi_rvalid && s_axi_rready)
          read_responses++;
        if (s_axi_awvalid && s_axi_awready === 1'b1)
          addresses++;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
          data_beats++;
        if (s_axi_arvalid && s_axi_arready === 1'b1)
          reads++;
      end
    end

    aw_held = s_axi_awvalid && s_axi_awready !== 1'b1;
    w_held = s_axi_wvalid && s_axi_wready !== 1'b1;
    ar_held = s_axi_arvalid && s_axi_arready !== 1'b1;
    b_held = s_axi_bvalid === 1'b1 && !s_axi_bready;
    r_held = s_axi_rvalid === 1'b1 && !s_axi_rready;
    aw_value = s_axi_awaddr;
    w_value = {s_axi_wstrb, s_axi_wdata};
    ar_value = s_axi_araddr;
    b_value = s_axi_bresp;
    r_value = {s_axi_rresp, s_axi_rdata};
  end

endmodule
