// Slice buffer port

module clic_slice_port
  import clic_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        read_request,
  input  logic [7:0]  read_word,
  output logic [63:0] buffer_word,

  input  logic        update_valid,
  input  logic [7:0]  update_word,
  input  logic        update_twice,
  input  logic        increment_valid,
  input  logic [1:0]  increment_component,
  input  logic [15:0] first_increment,
  input  logic [15:0] second_increment,

  output logic        sram_ce,
  output logic        sram_we,
  output logic [7:0]  sram_addr,
  output logic [63:0] sram_wdata,
  input  logic [63:0] sram_rdata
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

  access_e        access;
  access_e        access_next;
  logic [7:0]     address_next;
  logic           select_add;
  logic           select_forward;
  logic           clear_last;
  logic           cleared;

  logic           read_pending;
  logic [7:0]     read_index;
  logic           update_pending;
  logic [7:0]     update_index;
  logic           update_second;
  logic [7:0]     update_distance;
  logic           update_behind;
  logic           grant_read;
  logic           grant_update;
  logic           drop_update;

  logic [3:0][15:0] first_addend;
  logic [3:0][15:0] second_addend;
  logic [63:0]    operand;
  logic [63:0]    addend;
  logic [63:0]    forwarded;
  logic [3:0]     addend_clk;
  logic           forward_clk;
  logic           capture_clk;

  // Choose the next access

  // An update of a word at or behind the last word read would be lost in
  // the next lap, so it is dropped. Word indices are compared modulo 256,
  // which is exact because an update never lies more than a few rounds
  // from the last read. The read index stands for the last word read,
  // because a pending read always goes ahead of a pending update.
  assign update_distance = update_index - read_index;
  assign update_behind = update_distance[7] || update_distance == '0;

  always_comb begin
    access_next = ACCESS_IDLE;
    address_next = sram_addr;
    grant_read = 1'b0;
    grant_update = 1'b0;
    drop_update = 1'b0;

    if (clear) begin
      if (!cleared && !clear_last) begin
        access_next = ACCESS_CLEAR;
        address_next = access == ACCESS_CLEAR ? sram_addr + 8'd1 : 8'd0;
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
      address_next = read_index;
      grant_read = 1'b1;
    end
    else if (update_pending) begin
      if (update_behind) begin
        drop_update = 1'b1;
      end
      else begin
        access_next = ACCESS_FETCH;
        address_next = update_index;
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

  // Count the clearing writes on the address

  assign clear_last = access == ACCESS_CLEAR && sram_addr == 8'hff;

  always_ff @(posedge clk) begin
    if (rst || !clear) begin
      cleared <= 1'b0;
    end
    else if (clear_last) begin
      cleared <= 1'b1;
    end
  end

  // Hold the requests

  // The FIR announces an update in its last issue cycle. The add cycle
  // comes three cycles later at the earliest, when the last increment is in
  // place.
  always_ff @(posedge clk) begin
    if (rst || clear) begin
      read_pending <= 1'b0;
      update_pending <= 1'b0;
      read_index <= '0;
    end
    else begin
      if (read_request) begin
        read_pending <= 1'b1;
        read_index <= read_word;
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
    end
  end

  always_ff @(posedge clk) begin
    if (update_valid) begin
      update_index <= update_word;
      update_second <= update_twice;
    end
  end

  // Collect the increments

  // The FIR writes the next word's first increment six cycles after its
  // last issue at the earliest. A waiting read and its erase delay the add
  // by two cycles at most, so the forward cycle is always past by then.
  for (genvar component = 0; component < 4; component++) begin : g_addend
    clock_gate u_addend_gate (
      .clk    (clk),
      .enable (increment_valid && increment_component == 2'(component)),
      .rst    (rst),
      .scan_en(scan_en),
      .gclk   (addend_clk[component])
    );

    logic [15:0] first_stored;
    logic [15:0] second_stored;

    always_ff @(posedge addend_clk[component]) begin
      first_stored <= first_increment;
      second_stored <= second_increment;
    end

    assign first_addend[component] = first_stored;
    assign second_addend[component] = second_stored;
  end

  // Add the increment to the read or forwarded word

  // This is the one-cycle path from the macro's read data to its write
  // data. Only the forwarding mux, an AND-OR on the operand, and the
  // saturating adder sit on it. The addend and with it the saturation
  // bound come from registers, so they are settled long before the read
  // data. Clearing and erasing writes select neither and write zero. The
  // adders are modules of their own, which keeps synthesis from merging
  // them with the muxes around them.
  assign operand = (sram_rdata & {64{select_add}}) | (forwarded & {64{select_forward}});
  assign addend = (first_addend & {64{select_add}}) | (second_addend & {64{select_forward}});

  for (genvar component = 0; component < 4; component++) begin : g_add
    clic_slice_saturating_adder #(
      .WIDTH(16)
    ) u_adder (
      .left (operand[16*component +: 16]),
      .right(addend[16*component +: 16]),
      .sum  (sram_wdata[16*component +: 16])
    );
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

  // An update must be past its add cycle before the FIR writes the first
  // increment of the next word.
  always_ff @(posedge clk) begin
    if (!rst && !clear) begin
      assert (!(read_request && read_pending));
      assert (!(update_valid && update_pending));
      assert (!(increment_valid && increment_component == 2'd0
                 && (update_pending || access == ACCESS_FETCH || access == ACCESS_ADD)));
    end
  end

endmodule
