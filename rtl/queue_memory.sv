// Port arbitration and start-up initialisation of the queue region's descriptor, link and window RAMs.
module queue_memory (
  input  logic clk,
  input  logic rst,
  output logic init_busy,

  // Link RAMs: table write, then requesters 0 walker, 1 table, 2 release, 3 expiry, 4 enqueue
  input  logic         table_link_write_valid,
  input  logic [8:0]   table_link_write_row,
  input  logic [31:0]  table_link_write_data,
  input  logic [4:0]   link_valid,
  input  logic [4:0]   link_write,
  input  logic [44:0]  link_row,
  input  logic [159:0] link_wdata,
  output logic [4:0]   link_grant,
  output logic [4:0]   link_done,
  output logic [159:0] link_rdata,

  // Descriptor RAMs: requesters 0 walker, 1 release, 2 expiry, 3 enqueue
  input  logic [3:0]   desc_valid,
  input  logic [3:0]   desc_write,
  input  logic [35:0]  desc_row,
  input  logic [255:0] desc_wdata,
  output logic [3:0]   desc_grant,
  output logic [3:0]   desc_done,
  output logic [255:0] desc_rdata,

  // Window RAM: requesters 0 scoreboard, 1 walker, 2 release
  input  logic         window_lock,
  input  logic [2:0]   window_valid,
  input  logic [2:0]   window_write,
  input  logic [17:0]  window_row,
  input  logic [255:0] window_wdata,
  output logic [2:0]   window_grant,
  output logic [2:0]   window_done,
  output logic [255:0] window_rdata,

  // RAM pins
  output logic [1:0]   link_ram_enable,
  output logic [1:0]   link_ram_write,
  output logic [15:0]  link_ram_address,
  output logic [63:0]  link_ram_wdata,
  input  logic [63:0]  link_ram_rdata,
  output logic [1:0]   desc_ram_enable,
  output logic [1:0]   desc_ram_write,
  output logic [15:0]  desc_ram_address,
  output logic [127:0] desc_ram_wdata,
  input  logic [127:0] desc_ram_rdata,
  output logic         window_ram_enable,
  output logic         window_ram_write,
  output logic [5:0]   window_ram_address,
  output logic [255:0] window_ram_wdata,
  input  logic [255:0] window_ram_rdata
);

  // INITIALISATION
  // Only the window rows are cleared. The link rows need no start value, because the free list knows the cells
  // that were never allocated since the reset.
  logic [5:0] init_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      init_busy <= 1'b1;
      init_count <= 6'd0;
    end else if (init_busy) begin
      init_count <= init_count + 6'd1;
      if (init_count == 6'd63) begin
        init_busy <= 1'b0;
      end
    end
  end

  // LINK ARBITRATION
  logic [1:0]        link_enable;
  logic [1:0]        link_we;
  logic [7:0]        link_address [2];
  logic [31:0]       link_write_data [2];
  logic [31:0]       link_read_data [2];
  logic [4:0]        link_grant_ram [2];
  logic [4:0]        link_read_tag [2];
  logic [4:0]        link_read_tag_q [2];
  logic [31:0]       link_read_q [2];

  always_comb begin
    for (int ram = 0; ram < 2; ram++) begin
      link_enable[ram] = 1'b0;
      link_we[ram] = 1'b0;
      link_address[ram] = 8'd0;
      link_write_data[ram] = 32'd0;
      link_grant_ram[ram] = 5'd0;
      link_read_tag[ram] = 5'd0;
      if (table_link_write_valid && table_link_write_row[0] == ram[0]) begin
        link_enable[ram] = 1'b1;
        link_we[ram] = 1'b1;
        link_address[ram] = table_link_write_row[8:1];
        link_write_data[ram] = table_link_write_data;
      end else begin
        for (int user = 4; user >= 0; user--) begin
          if (link_valid[user] && link_row[9*user] == ram[0]) begin
            link_enable[ram] = 1'b1;
            link_we[ram] = link_write[user];
            link_address[ram] = link_row[9*user+1 +: 8];
            link_write_data[ram] = link_wdata[32*user +: 32];
            link_grant_ram[ram] = 5'd1 << user;
            link_read_tag[ram] = link_write[user] ? 5'd0 : 5'd1 << user;
          end
        end
      end
    end
  end

  assign link_grant = link_grant_ram[0] | link_grant_ram[1];
  assign link_ram_enable = link_enable;
  assign link_ram_write = link_we;
  assign link_ram_address = {link_address[1], link_address[0]};
  assign link_ram_wdata = {link_write_data[1], link_write_data[0]};
  assign link_read_data[0] = link_ram_rdata[31:0];
  assign link_read_data[1] = link_ram_rdata[63:32];



  // Link read data registered
  logic [4:0] link_tag_q0;
  logic [4:0] link_tag_q1;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_read_tag_q[0] <= 5'd0;
      link_read_tag_q[1] <= 5'd0;
      link_tag_q0 <= 5'd0;
      link_tag_q1 <= 5'd0;
    end else begin
      link_read_tag_q[0] <= link_read_tag[0];
      link_read_tag_q[1] <= link_read_tag[1];
      link_tag_q0 <= link_read_tag_q[0];
      link_tag_q1 <= link_read_tag_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (|link_read_tag_q[0]) begin
      link_read_q[0] <= link_read_data[0];
    end
    if (|link_read_tag_q[1]) begin
      link_read_q[1] <= link_read_data[1];
    end
  end

  assign link_done = link_tag_q0 | link_tag_q1;

  always_comb begin
    for (int user = 0; user < 5; user++) begin
      link_rdata[32*user +: 32] = link_tag_q1[user] ? link_read_q[1] : link_read_q[0];
    end
  end

  // DESCRIPTOR ARBITRATION
  logic [1:0]  desc_enable;
  logic [1:0]  desc_we;
  logic [7:0]  desc_address [2];
  logic [63:0] desc_write_data [2];
  logic [63:0] desc_read_data [2];
  logic [3:0]  desc_grant_ram [2];
  logic [3:0]  desc_read_tag [2];
  logic [3:0]  desc_read_tag_q [2];
  logic [3:0]  desc_tag_q0;
  logic [3:0]  desc_tag_q1;
  logic [63:0] desc_read_q [2];

  always_comb begin
    for (int ram = 0; ram < 2; ram++) begin
      desc_enable[ram] = 1'b0;
      desc_we[ram] = 1'b0;
      desc_address[ram] = 8'd0;
      desc_write_data[ram] = 64'd0;
      desc_grant_ram[ram] = 4'd0;
      desc_read_tag[ram] = 4'd0;
      for (int user = 3; user >= 0; user--) begin
        if (desc_valid[user] && desc_row[9*user] == ram[0]) begin
          desc_enable[ram] = 1'b1;
          desc_we[ram] = desc_write[user];
          desc_address[ram] = desc_row[9*user+1 +: 8];
          desc_write_data[ram] = desc_wdata[64*user +: 64];
          desc_grant_ram[ram] = 4'd1 << user;
          desc_read_tag[ram] = desc_write[user] ? 4'd0 : 4'd1 << user;
        end
      end
    end
  end

  assign desc_grant = desc_grant_ram[0] | desc_grant_ram[1];
  assign desc_ram_enable = desc_enable;
  assign desc_ram_write = desc_we;
  assign desc_ram_address = {desc_address[1], desc_address[0]};
  assign desc_ram_wdata = {desc_write_data[1], desc_write_data[0]};
  assign desc_read_data[0] = desc_ram_rdata[63:0];
  assign desc_read_data[1] = desc_ram_rdata[127:64];



  always_ff @(posedge clk) begin
    if (rst) begin
      desc_read_tag_q[0] <= 4'd0;
      desc_read_tag_q[1] <= 4'd0;
      desc_tag_q0 <= 4'd0;
      desc_tag_q1 <= 4'd0;
    end else begin
      desc_read_tag_q[0] <= desc_read_tag[0];
      desc_read_tag_q[1] <= desc_read_tag[1];
      desc_tag_q0 <= desc_read_tag_q[0];
      desc_tag_q1 <= desc_read_tag_q[1];
    end
  end

  always_ff @(posedge clk) begin
    if (|desc_read_tag_q[0]) begin
      desc_read_q[0] <= desc_read_data[0];
    end
    if (|desc_read_tag_q[1]) begin
      desc_read_q[1] <= desc_read_data[1];
    end
  end

  assign desc_done = desc_tag_q0 | desc_tag_q1;

  always_comb begin
    for (int user = 0; user < 4; user++) begin
      desc_rdata[64*user +: 64] = desc_tag_q1[user] ? desc_read_q[1] : desc_read_q[0];
    end
  end

  // WINDOW ARBITRATION
  logic         window_enable;
  logic         window_we;
  logic [5:0]   window_address;
  logic [255:0] window_write_data;
  logic [255:0] window_read_data;
  logic [2:0]   window_read_tag;
  logic [2:0]   window_read_tag_q;
  logic [255:0] window_read_q;

  always_comb begin
    window_enable = 1'b0;
    window_we = 1'b0;
    window_address = 6'd0;
    window_write_data = 256'd0;
    window_grant = 3'd0;
    window_read_tag = 3'd0;
    if (init_busy) begin
      window_enable = 1'b1;
      window_we = 1'b1;
      window_address = init_count;
    end else if (window_valid[0]) begin
      window_enable = 1'b1;
      window_we = window_write[0];
      window_address = window_row[5:0];
      window_write_data = window_wdata;
      window_grant = 3'b001;
      window_read_tag = window_write[0] ? 3'b000 : 3'b001;
    end else if (!window_lock) begin
      for (int user = 2; user >= 1; user--) begin
        if (window_valid[user]) begin
          window_enable = 1'b1;
          window_we = 1'b0;
          window_address = window_row[6*user +: 6];
          window_grant = 3'd1 << user;
          window_read_tag = 3'd1 << user;
        end
      end
    end
  end


  assign window_ram_enable = window_enable;
  assign window_ram_write = window_we;
  assign window_ram_address = window_address;
  assign window_ram_wdata = window_write_data;
  assign window_read_data = window_ram_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_read_tag_q <= 3'd0;
      window_done <= 3'd0;
    end else begin
      window_read_tag_q <= window_read_tag;
      window_done <= window_read_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (|window_read_tag_q) begin
      window_read_q <= window_read_data;
    end
  end

  assign window_rdata = window_read_q;

endmodule
