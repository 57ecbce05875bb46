// Configuration port protocol and the clk_cfg half of the register handshake.
module register_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        request,         // level, crosses to clk_dsp
  output logic        held_write,      // stable while request is high
  output logic [11:0] held_address,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,     // level from clk_dsp
  input  logic [31:0] read_data        // stable while acknowledge is high
);

  logic acknowledge_sync;
  logic running;
  logic request_level;
  logic request_seen_low;
  logic start;
  logic finish;

  synchronizer #(
    .WIDTH(1)
  ) u_acknowledge_sync (
    .clk     (clk),
    .data_in (acknowledge),
    .data_out(acknowledge_sync)
  );

  // HANDSHAKE
  // A transfer starts only after cfg_req was seen low and the clk_dsp side
  // has dropped its acknowledge, so a request held over an acknowledge or
  // over rst_cfg_n is never taken twice.
  assign start = running & ~request_level & cfg_req & request_seen_low & ~acknowledge_sync;
  assign finish = request_level & acknowledge_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      request_level <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      running <= 1'b1;
      request_level <= start | (request_level & ~finish);
      cfg_ack <= finish;
    end
  end

  // The low level of cfg_req is watched through rst_cfg_n as well, so a
  // master that drops its request during the reset may start the next one
  // in the first cycle after it.
  always_ff @(posedge clk) begin
    request_seen_low <= (request_seen_low & ~start) | (~request_level & ~cfg_req);
  end

  // HELD TRANSFER
  always_ff @(posedge clk) begin
    if (start) begin
      held_write <= cfg_write;
      held_address <= cfg_addr;
      held_wdata <= cfg_wdata;
    end
  end

  // READ DATA
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 32'd0;
    end else if (finish) begin
      cfg_rdata <= read_data;
    end
  end

  assign request = request_level;

endmodule
