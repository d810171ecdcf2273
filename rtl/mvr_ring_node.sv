// Register ring node. Every beat is passed on one ring_clk cycle later, and
// the header of every frame leaves with its hop count decremented. A frame
// whose header arrives with hop 0 is ours: a write updates the register when
// beat 2 arrives, and a read replaces beats 1 and 2 with the register value,
// which is sampled whole at beat 1 so that both bytes come from one value.
module mvr_ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,
  output logic        reg_write,
  output logic [2:0]  reg_address,
  output logic [15:0] reg_write_data,
  input  logic [15:0] reg_read_data
);

  typedef enum logic [1:0] {
    BEAT_HEADER,
    BEAT_HIGH,
    BEAT_LOW
  } beat_t;

  beat_t      beat;
  logic       served;
  logic       write_access;
  logic [7:0] held_byte;
  logic       read_served;
  logic [7:0] out_byte;

  // Beat counter, restarted by a gap
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      beat <= BEAT_HEADER;
    end else if (!ring_in_valid) begin
      beat <= BEAT_HEADER;
    end else begin
      case (beat)
        BEAT_HEADER: beat <= BEAT_HIGH;
        BEAT_HIGH:   beat <= BEAT_LOW;
        BEAT_LOW:    beat <= BEAT_HEADER;
        default:     beat <= BEAT_HEADER;
      endcase
    end
  end

  // Header decode
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      served <= 1'b0;
      write_access <= 1'b0;
      reg_address <= '0;
    end else if (ring_in_valid && (beat == BEAT_HEADER)) begin
      served <= (ring_in_data[3:0] == 4'd0);
      write_access <= ring_in_data[7];
      reg_address <= ring_in_data[6:4];
    end
  end

  assign read_served = served & ~write_access;

  // Write data high byte, or read data low byte
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      held_byte <= '0;
    end else if (ring_in_valid && (beat == BEAT_HIGH)) begin
      held_byte <= read_served ? reg_read_data[7:0] : ring_in_data;
    end
  end

  // Register write at beat 2
  assign reg_write = ring_in_valid & (beat == BEAT_LOW) & served & write_access;
  assign reg_write_data = {held_byte, ring_in_data};

  // Outgoing beat
  always_comb begin
    out_byte = ring_in_data;
    if (ring_in_valid) begin
      case (beat)
        BEAT_HEADER: out_byte = {ring_in_data[7:4], ring_in_data[3:0] - 4'd1};
        BEAT_HIGH:   out_byte = read_served ? reg_read_data[15:8] : ring_in_data;
        BEAT_LOW:    out_byte = read_served ? held_byte : ring_in_data;
        default:     out_byte = ring_in_data;
      endcase
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= '0;
    end else begin
      ring_out_valid <= ring_in_valid;
      ring_out_data <= out_byte;
    end
  end

endmodule
