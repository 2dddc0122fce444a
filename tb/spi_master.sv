// ------------------------------------------------------------------
// spi_master.sv    SPI mode 0 master for 48-bit register frames
// ------------------------------------------------------------------

`timescale 1ns/1ps

module spi_master (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  localparam realtime HALF_PERIOD = 50ns;
  localparam realtime FRAME_GAP   = 200ns;
  localparam realtime POLL_PERIOD = 20ns;

  int      frames = 0;
  int      violations = 0;
  realtime last_end = 0;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    last_end = 0;
  end

  // Frame requests, served one at a time
  bit          request_pending = 0;
  bit          request_read = 0;
  logic [6:0]  request_address = 0;
  logic [31:0] request_wdata = 0;
  int          request_bits = 0;
  logic [31:0] reply = 0;
  int          completed = 0;

  // Last write at its 48th edge, from which it may take effect
  event        written;
  logic [6:0]  written_address = 0;
  logic [31:0] written_data = 0;

  // One frame; bits stops the frame early, as for a reset in mid-frame
  task automatic frame(bit read, logic [6:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                       input int bits = 48);
    int ticket;
    while (request_pending) #20ns;
    request_read = read;
    request_address = address;
    request_wdata = wdata;
    request_bits = bits;
    ticket = completed;
    request_pending = 1'b1;
    while (completed == ticket) #20ns;
    rdata = reply;
  endtask

  initial begin
    forever begin
      logic [47:0] shift_out;
      logic [47:0] shift_in;
      while (!request_pending) #(POLL_PERIOD);
      shift_out = {request_read, request_address, 8'h00, request_wdata};
      shift_in = '0;
      if ($realtime < last_end + FRAME_GAP) #(last_end + FRAME_GAP - $realtime);
      cs_n = 1'b0;
      mosi = shift_out[47];
      #(HALF_PERIOD);
      for (int i = 0; i < request_bits; i++) begin
        // MISO was launched by the previous rising edge
        shift_in = {shift_in[46:0], miso};
        sclk = 1'b1;
        if (i == 47 && !request_read) begin
          written_address = request_address;
          written_data = request_wdata;
          -> written;
        end
        #(HALF_PERIOD);
        sclk = 1'b0;
        if (i < 47) mosi = shift_out[46 - i];
        #(HALF_PERIOD);
      end
      cs_n = 1'b1;
      mosi = 1'b0;
      last_end = $realtime;
      frames++;
      reply = shift_in[31:0];
      if (request_read && request_bits == 48 && shift_in[38:32] !== 7'h00) begin
        $error("spi: MISO not low in the turnaround byte of a read of %02h", request_address);
        violations++;
      end
      request_pending = 1'b0;
      completed++;
    end
  end

  // Edge 48 of a frame asked for at time request with the master idle. The request is
  // seen at the next poll, and the polls run from the end of the last frame.
  function automatic realtime edge48_time(realtime request);
    realtime start = last_end + POLL_PERIOD * $ceil((request - last_end) / POLL_PERIOD);
    if (start < last_end + FRAME_GAP) start = last_end + FRAME_GAP;
    return start + HALF_PERIOD + 47 * 2 * HALF_PERIOD;
  endfunction

  task automatic read(logic [6:0] address, output logic [31:0] rdata);
    frame(1'b1, address, 32'h0, rdata);
  endtask

  task automatic write(logic [6:0] address, logic [31:0] wdata);
    logic [31:0] unused;
    frame(1'b0, address, wdata, unused);
  endtask

endmodule
