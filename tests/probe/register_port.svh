// REGISTER PORT
// One transfer at a time, with cfg_req lowered for a cycle after each acknowledge.
task automatic port_transfer(input bit write, input bit [11:0] address, input bit [31:0] data,
                             output logic [31:0] rdata);
  int waited;
  @(posedge clk_cfg);
  cfg_req <= 1'b1;
  cfg_write <= write;
  cfg_addr <= address;
  cfg_wdata <= data;
  waited = 0;
  do begin
    @(posedge clk_cfg);
    waited++;
    if (waited > 2000) begin
      $error("no cfg_ack for the transfer to 0x%03h", address);
      $finish;
    end
  end while (cfg_ack !== 1'b1);
  rdata = cfg_rdata;
  cfg_req <= 1'b0;
  @(posedge clk_cfg);
endtask

task automatic port_write(input bit [11:0] address, input bit [31:0] data);
  logic [31:0] unused;
  port_transfer(1'b1, address, data, unused);
endtask

task automatic port_read(input bit [11:0] address, output logic [31:0] rdata);
  port_transfer(1'b0, address, 32'd0, rdata);
endtask
