// Client transmit slots to 257-bit transcoded blocks and six-symbol message words.
module tx_transcoder
  import pcs_pkg::*;
(
  input  logic               clk,
  input  logic               rst,

  input  logic [65:0]        client_tx_data,
  input  logic               client_tx_valid,
  input  logic               client_tx_frame,
  output logic               client_tx_ready,
  output logic               client_tx_last,

  input  logic               turn_marker,     // the next turn is a marker codeword
  output logic               turn_next,       // a turn starts and takes turn_marker

  output logic               txc_valid,
  input  logic               txc_ready,
  output logic [FWORD_W-1:0] txc_data
);

  localparam int BLOCK_W = 257;
  localparam int BUFFER_W = BLOCK_W + WORD_W - 1;
  localparam int CW_BLOCKS = 20;
  localparam int LAST_WORD = 85;

  // SLOT OFFERS
  // Blocks are collected in two groups of four. A group is claimed when its first slot is offered,
  // so every slot in flight towards the partition already owns a collector entry.
  logic       offer_group;
  logic [1:0] offer_pos;
  logic [4:0] turn_groups;
  logic       turn_is_marker;
  logic [1:0] group_claimed;
  logic [1:0] group_full;
  logic [1:0] group_lead;      // first group of a marker turn
  logic       offer;
  logic       turn_end;

  assign offer = (offer_pos != 2'd0) || !group_claimed[offer_group];
  assign turn_end = (offer_pos == 2'd3) && (turn_groups == (turn_is_marker ? 5'd18 : 5'd19));
  assign turn_next = !rst && offer && (offer_pos == 2'd0) && (turn_groups == 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_group <= 1'b0;
      offer_pos <= '0;
      turn_groups <= '0;
      turn_is_marker <= 1'b0;
      client_tx_ready <= 1'b0;
      client_tx_last <= 1'b0;
    end else begin
      client_tx_ready <= offer;
      client_tx_last <= offer && turn_end;
      if (offer) begin
        offer_pos <= offer_pos + 2'd1;
        if (turn_next)
          turn_is_marker <= turn_marker;
        if (offer_pos == 2'd3) begin
          offer_group <= !offer_group;
          turn_groups <= turn_end ? 5'd0 : turn_groups + 5'd1;
        end
      end
    end
  end

  // SLOT ARRIVAL
  logic        arrive_d1;
  logic        arrive_d2;
  logic        fill_group;
  logic [1:0]  fill_pos;
  logic [67:0] collect [2][4];   // frame, valid, block

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_d1 <= 1'b0;
      arrive_d2 <= 1'b0;
      fill_group <= 1'b0;
      fill_pos <= '0;
    end else begin
      arrive_d1 <= client_tx_ready;
      arrive_d2 <= arrive_d1;
      if (arrive_d2) begin
        fill_pos <= fill_pos + 2'd1;
        if (fill_pos == 2'd3)
          fill_group <= !fill_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrive_d2)
      collect[fill_group][fill_pos] <= {client_tx_frame, client_tx_valid, client_tx_data};
  end

  // BLOCK CHECK AND FILL
  function automatic logic control_type_ok(input logic [7:0] block_type);
    case (block_type)
      8'h1E, 8'h2D, 8'h33, 8'h4B, 8'h55, 8'h66, 8'h78, 8'h87,
      8'h99, 8'hAA, 8'hB4, 8'hCC, 8'hD2, 8'hE1, 8'hFF: control_type_ok = 1'b1;
      default: control_type_ok = 1'b0;
    endcase
  endfunction

  function automatic logic [65:0] checked_block(input logic [67:0] slot);
    if (!slot[66])
      checked_block = slot[67] ? ERROR_BLOCK : IDLE_BLOCK;
    else if (slot[1:0] == SYNC_DATA)
      checked_block = slot[65:0];
    else if (slot[1:0] == SYNC_CTRL && control_type_ok(slot[9:2]))
      checked_block = slot[65:0];
    else
      checked_block = ERROR_BLOCK;
  endfunction

  // TRANSCODE
  logic              read_group;
  logic [65:0]       blocks [4];
  logic [3:0]        is_data;
  logic              all_data;
  logic [65:0]       head;
  logic [BLOCK_W-1:0] transcoded;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      blocks[k] = checked_block(collect[read_group][k]);
      is_data[k] = (blocks[k][1:0] == SYNC_DATA);
    end
    all_data = &is_data;

    if (!is_data[0])
      head = blocks[0];
    else if (!is_data[1])
      head = blocks[1];
    else if (!is_data[2])
      head = blocks[2];
    else
      head = blocks[3];

    // The first control block moves to the front with a compressed type. The other three follow
    // in their own order, so slot r takes block r+1 up to the head's place and block r after it.
    transcoded[0] = all_data;
    transcoded[64:1] = all_data ? blocks[0][65:2] : {head[65:10], head[9:6], is_data};
    transcoded[128:65] = (!is_data[0] || all_data) ? blocks[1][65:2] : blocks[0][65:2];
    transcoded[192:129] = (!is_data[0] || !is_data[1] || all_data) ? blocks[2][65:2] : blocks[1][65:2];
    transcoded[256:193] = (!is_data[0] || !is_data[1] || !is_data[2] || all_data) ? blocks[3][65:2]
                                                                                 : blocks[2][65:2];
  end

  // BLOCK REGISTER
  // A marker turn starts with an all-zero placeholder block that tx_marker_insert overwrites.
  logic               block_valid;
  logic               block_is_marker;
  logic [BLOCK_W-1:0] block_q;
  logic               lead_done;
  logic               block_take;
  logic               block_load;
  logic               load_lead;

  assign load_lead = group_lead[read_group] && !lead_done;
  assign block_load = (!block_valid || block_take)
                      && (load_lead ? group_claimed[read_group] : group_full[read_group]);

  always_ff @(posedge clk) begin
    if (rst) begin
      block_valid <= 1'b0;
      block_is_marker <= 1'b0;
      read_group <= 1'b0;
      lead_done <= 1'b0;
    end else begin
      if (block_load)
        block_valid <= 1'b1;
      else if (block_take)
        block_valid <= 1'b0;
      if (block_load) begin
        block_is_marker <= load_lead;
        lead_done <= load_lead;
        if (!load_lead)
          read_group <= !read_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (block_load)
      block_q <= load_lead ? '0 : transcoded;
  end

  // GROUP STATE
  for (genvar g = 0; g < 2; g++) begin : g_group
    logic release_group;
    assign release_group = block_load && !load_lead && (read_group == 1'(g));

    always_ff @(posedge clk) begin
      if (rst) begin
        group_claimed[g] <= 1'b0;
        group_full[g] <= 1'b0;
        group_lead[g] <= 1'b0;
      end else begin
        if (offer && offer_pos == 2'd0 && offer_group == 1'(g)) begin
          group_claimed[g] <= 1'b1;
          group_lead[g] <= (turn_groups == 5'd0) && turn_marker;
        end else if (release_group) begin
          group_claimed[g] <= 1'b0;
        end
        if (arrive_d2 && fill_pos == 2'd3 && fill_group == 1'(g))
          group_full[g] <= 1'b1;
        else if (release_group)
          group_full[g] <= 1'b0;
      end
    end
  end

  // GEARBOX
  // Bits above the fill count stay zero, so a new block is simply ORed in at the fill count.
  logic [BUFFER_W-1:0] gear_q;
  logic [8:0]          gear_count;
  logic [4:0]          gear_blocks;      // blocks of this codeword loaded
  logic [6:0]          word_index;
  logic                cw_marker;
  logic                word_last;
  logic                word_take;
  logic [8:0]          count_after;
  logic [BUFFER_W-1:0] gear_shifted;
  logic [BUFFER_W-1:0] block_placed;

  assign word_last = (word_index == 7'(LAST_WORD));
  assign txc_valid = word_last ? (gear_blocks == 5'(CW_BLOCKS)) : (gear_count >= 9'(WORD_W));
  assign word_take = txc_valid && txc_ready;
  assign count_after = !word_take ? gear_count : word_last ? 9'd0 : gear_count - 9'(WORD_W);
  assign block_take = block_valid && (gear_blocks != 5'(CW_BLOCKS)) && (count_after < 9'(WORD_W));
  assign gear_shifted = word_take ? (gear_q >> WORD_W) : gear_q;
  assign block_placed = BUFFER_W'(block_q) << count_after[5:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      gear_q <= '0;
      gear_count <= '0;
      gear_blocks <= '0;
      word_index <= '0;
      cw_marker <= 1'b0;
    end else begin
      gear_q <= block_take ? (gear_shifted | block_placed) : gear_shifted;
      gear_count <= block_take ? count_after + 9'(BLOCK_W) : count_after;
      if (word_take && word_last)
        gear_blocks <= '0;
      else if (block_take)
        gear_blocks <= gear_blocks + 5'd1;
      if (word_take)
        word_index <= word_last ? 7'd0 : word_index + 7'd1;
      if (block_take && gear_blocks == 5'd0)
        cw_marker <= block_is_marker;
    end
  end

  always_comb begin
    txc_data = '0;
    txc_data[WORD_W-1:0] = gear_q[WORD_W-1:0];
    txc_data[FLAG_FIRST] = (word_index == 7'd0);
    txc_data[FLAG_LAST] = word_last;
    txc_data[FLAG_MARKER] = cw_marker;
  end

endmodule
