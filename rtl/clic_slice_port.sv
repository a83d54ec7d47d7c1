// Slice buffer port

module clic_slice_port
  import clic_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  clear,

  input  logic                  read_request,
  input  logic [WORD_IDX_W-1:0] read_word,
  output logic [63:0]           buffer_word,

  input  logic                  update_valid,
  input  logic [WORD_IDX_W-1:0] update_word,
  input  logic                  update_twice,
  input  logic [63:0]           first_increment,
  input  logic [63:0]           second_increment,

  output logic                  sram_ce,
  output logic                  sram_we,
  output logic [7:0]            sram_addr,
  output logic [63:0]           sram_wdata,
  input  logic [63:0]           sram_rdata
);

  typedef enum logic [2:0] {
    ACCESS_IDLE    = 3'd0,
    ACCESS_CLEAR   = 3'd1,
    ACCESS_READ    = 3'd2,
    ACCESS_ERASE   = 3'd3,
    ACCESS_FETCH   = 3'd4,
    ACCESS_ADD     = 3'd5,
    ACCESS_FORWARD = 3'd6
  } access_e;

  function automatic logic [15:0] saturated_sum(logic [15:0] left, logic [15:0] right);
    logic [16:0] sum;
    sum = {left[15], left} + {right[15], right};
    if (sum[16] != sum[15]) begin
      return sum[16] ? 16'h8000 : 16'h7fff;
    end
    return sum[15:0];
  endfunction

  access_e                 access;
  access_e                 access_next;
  logic [7:0]              address_next;
  logic                    select_add;
  logic                    select_forward;
  logic [8:0]              clear_count;

  logic                    read_pending;
  logic [WORD_IDX_W-1:0]   read_index;
  logic [WORD_IDX_W-1:0]   last_read;
  logic                    update_pending;
  logic [WORD_IDX_W-1:0]   update_index;
  logic                    update_second;
  logic [WORD_IDX_W-1:0]   update_distance;
  logic                    update_behind;
  logic                    grant_read;
  logic                    grant_update;
  logic                    drop_update;
  logic [63:0]             operand;
  logic [63:0]             increment;
  logic [63:0]             forwarded;
  logic                    forward_clk;
  logic                    capture_clk;

  // Choose the next access

  // An update of a word at or behind the last word read would be lost in
  // the next lap, so it is dropped.
  assign update_distance = update_index - last_read;
  assign update_behind = update_distance[WORD_IDX_W-1] || update_distance == '0;

  always_comb begin
    access_next = ACCESS_IDLE;
    address_next = sram_addr;
    grant_read = 1'b0;
    grant_update = 1'b0;
    drop_update = 1'b0;

    if (clear) begin
      if (!clear_count[8]) begin
        access_next = ACCESS_CLEAR;
        address_next = clear_count[7:0];
      end
    end
    else if (access == ACCESS_READ) begin
      access_next = ACCESS_ERASE;
    end
    else if (access == ACCESS_FETCH) begin
      access_next = ACCESS_ADD;
    end
    else if (access == ACCESS_ADD && update_second) begin
      access_next = ACCESS_FORWARD;
    end
    else if (read_pending) begin
      access_next = ACCESS_READ;
      address_next = read_index[7:0];
      grant_read = 1'b1;
    end
    else if (update_pending) begin
      if (update_behind) begin
        drop_update = 1'b1;
      end
      else begin
        access_next = ACCESS_FETCH;
        address_next = update_index[7:0];
        grant_update = 1'b1;
      end
    end
  end

  // Register the macro controls

  always_ff @(posedge clk) begin
    if (rst) begin
      access <= ACCESS_IDLE;
      sram_ce <= 1'b0;
      sram_we <= 1'b0;
      select_add <= 1'b0;
      select_forward <= 1'b0;
    end
    else begin
      access <= access_next;
      sram_ce <= access_next != ACCESS_IDLE;
      sram_we <= access_next == ACCESS_CLEAR || access_next == ACCESS_ERASE
              || access_next == ACCESS_ADD || access_next == ACCESS_FORWARD;
      select_add <= access_next == ACCESS_ADD;
      select_forward <= access_next == ACCESS_FORWARD;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= address_next;
  end

  // Count the clearing writes

  always_ff @(posedge clk) begin
    if (rst || !clear) begin
      clear_count <= '0;
    end
    else if (!clear_count[8]) begin
      clear_count <= clear_count + 9'd1;
    end
  end

  // Hold the requests

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_pending <= 1'b0;
      update_pending <= 1'b0;
      last_read <= '0;
    end
    else begin
      if (read_request) begin
        read_pending <= 1'b1;
      end
      else if (grant_read) begin
        read_pending <= 1'b0;
      end

      if (update_valid) begin
        update_pending <= 1'b1;
      end
      else if (grant_update || drop_update) begin
        update_pending <= 1'b0;
      end

      if (grant_read) begin
        last_read <= read_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_request) begin
      read_index <= read_word;
    end
    if (update_valid) begin
      update_index <= update_word;
      update_second <= update_twice;
    end
  end

  // Add the increment to the read or forwarded word

  // This is the one-cycle path from the macro's read data to its write
  // data. Only the forwarding mux, an AND-OR on the operand, and the
  // saturating adder sit on it.
  assign operand = (sram_rdata & {64{select_add}}) | (forwarded & {64{select_forward}});
  assign increment = (first_increment & {64{select_add}}) | (second_increment & {64{select_forward}});

  for (genvar component = 0; component < 4; component++) begin : g_add
    assign sram_wdata[16*component +: 16] = saturated_sum(operand[16*component +: 16],
                                                          increment[16*component +: 16]);
  end

  // Keep the first result for a second update

  clock_gate u_forward_gate (
    .clk    (clk),
    .enable (select_add),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (forward_clk)
  );

  always_ff @(posedge forward_clk) begin
    forwarded <= sram_wdata;
  end

  // Capture the subtractor's word

  clock_gate u_capture_gate (
    .clk    (clk),
    .enable (access == ACCESS_ERASE),
    .rst    (rst),
    .scan_en(scan_en),
    .gclk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    buffer_word <= sram_rdata;
  end

  // Check the request spacing

  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (!(read_request && read_pending));
      assert (!(update_valid && update_pending));
    end
  end

endmodule
