// Configuration packet decoder
module tm_config_decoder
  import tm_pkg::*;
#(
  parameter int PARTITIONS = 5
) (
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      clear,

  // configuration packets
  input  logic                                      cfg_in_valid,
  output logic                                      cfg_in_ready,
  input  logic [CFG_WIDTH-1:0]                      cfg_in_data,
  output logic                                      cfg_out_valid,
  input  logic                                      cfg_out_ready,
  output logic [CFG_WIDTH-1:0]                      cfg_out_data,

  // registers of the top and the sequencer
  output logic                                      select_top,
  output logic                                      select_bist,
  output logic [BUS_ADDRESS_WIDTH-1:0]              register_address,
  output logic [7:0]                                register_write_data,
  output logic                                      register_write,
  input  logic                                      register_known,
  input  logic                                      register_writable,
  input  logic [BUS_DATA_WIDTH-1:0]                 register_read_data,
  input  logic                                      bist_done,
  output logic                                      bist_start,

  // partition buses: 0 buffer manager, 1 to 4 schedulers
  output logic [PARTITIONS-1:0]                     bus_valid,
  output logic                                      bus_write,
  output logic [BUS_ADDRESS_WIDTH-1:0]              bus_address,
  output logic [BUS_DATA_WIDTH-1:0]                 bus_write_data,
  input  logic [PARTITIONS-1:0]                     bus_response_valid,
  input  logic [PARTITIONS-1:0]                     bus_response_error,
  input  logic [PARTITIONS-1:0][BUS_DATA_WIDTH-1:0] bus_read_data
);

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    WAIT,
    RESPOND
  } state_t;

  // A missing partition answer gives an error response 45 cycles after
  // the request's transfer, inside the 48 cycles the stream allows.
  localparam int TIMER_WIDTH = 6;
  localparam logic [TIMER_WIDTH-1:0] TIMEOUT = 6'd44;

  localparam int BANK_MACROS = 24;
  localparam logic [10:0] RESULT_PAGE = 11'h008;

  state_t                            state;
  logic [TIMER_WIDTH-1:0]            timer;
  logic                              accept;
  logic [1:0]                        request_opcode;
  logic [3:0]                        request_target;
  logic [9:0]                        request_tag;
  logic [BUS_ADDRESS_WIDTH-1:0]      request_address;
  logic [BUS_DATA_WIDTH-1:0]         request_data;
  logic                              request_write;
  logic                              request_start;
  logic                              opcode_error;
  logic                              target_bufmgr;
  logic                              target_qsched;
  logic                              result_read;
  logic [4:0]                        result_macro;
  logic                              local_access;
  logic                              forward_access;
  logic                              target_error;
  logic                              decode_error;
  logic [PARTITIONS-1:0]             decode_select;
  logic [BUS_ADDRESS_WIDTH-1:0]      decode_address;
  logic [PARTITIONS-1:0]             waiting;
  logic                              waiting_result;
  logic                              answer_valid;
  logic                              answer_error;
  logic [BUS_DATA_WIDTH-1:0]         answer_data;
  logic                              response_error;
  logic [BUS_DATA_WIDTH-1:0]         response_data;

  assign accept = cfg_in_valid & cfg_in_ready;

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_start <= 1'b0;
      request_opcode <= '0;
      request_target <= '0;
      request_tag <= '0;
      request_address <= '0;
      request_data <= '0;
    end else if (accept) begin
      request_start <= (cfg_in_data[CFG_OPCODE_LSB +: 2] == OPCODE_WRITE)
                     & (cfg_in_data[CFG_TARGET_LSB +: 4] == TARGET_BIST)
                     & (cfg_in_data[CFG_ADDRESS_LSB +: BUS_ADDRESS_WIDTH] == '0)
                     & cfg_in_data[0];
      request_opcode <= cfg_in_data[CFG_OPCODE_LSB +: 2];
      request_target <= cfg_in_data[CFG_TARGET_LSB +: 4];
      request_tag <= cfg_in_data[CFG_TAG_LSB +: 10];
      request_address <= cfg_in_data[CFG_ADDRESS_LSB +: BUS_ADDRESS_WIDTH];
      request_data <= cfg_in_data[BUS_DATA_WIDTH-1:0];
    end
  end

  // decode the target
  assign request_write = request_opcode == OPCODE_WRITE;
  assign opcode_error = request_opcode[1];
  assign select_top = request_target == TARGET_TOP;
  assign select_bist = request_target == TARGET_BIST;
  assign target_bufmgr = request_target == TARGET_BUFMGR;
  assign target_qsched = request_target[3:2] == TARGET_QSCHED0[3:2];
  assign target_error = ~select_top & ~select_bist & ~target_bufmgr & ~target_qsched;

  // BIST results live in the partition that owns the macro
  assign result_read = select_bist & (request_address[15:5] == RESULT_PAGE);
  assign result_macro = request_address[4:0];

  always_comb begin
    decode_select = '0;
    decode_address = request_address;
    if (result_read) begin
      if (result_macro < 5'(BANK_MACROS)) begin
        decode_select[0] = 1'b1;
        decode_address = BIST_RESULT_BASE | 16'(result_macro);
      end else begin
        // macros 24 to 31 are two a scheduler
        decode_select[1 + result_macro[2:1]] = 1'b1;
        decode_address = BIST_RESULT_BASE | 16'(result_macro[0]);
      end
    end else if (target_bufmgr) begin
      decode_select[0] = 1'b1;
    end else if (target_qsched) begin
      decode_select[1 + request_target[1:0]] = 1'b1;
    end
  end

  assign local_access = (select_top | select_bist) & ~result_read;
  assign forward_access = ~local_access & ~target_error;
  assign decode_error = opcode_error | target_error
                      | (local_access & (~register_known | (request_write & ~register_writable)))
                      | (result_read & request_write);

  // local registers answer in the decode cycle
  assign register_address = request_address;
  assign register_write_data = request_data[7:0];
  assign register_write = (state == DECODE) & local_access & request_write & ~decode_error;

  // The BIST start is decoded as the packet is taken, so that it closes
  // the streams straight from the decode cycle.
  assign bist_start = (state == DECODE) & request_start;

  // answer of the partition being waited for
  always_comb begin
    answer_valid = 1'b0;
    answer_error = 1'b0;
    answer_data = '0;
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (waiting[partition]) begin
        answer_valid = answer_valid | bus_response_valid[partition];
        answer_error = answer_error | bus_response_error[partition];
        answer_data = answer_data | bus_read_data[partition];
      end
    end
  end

  // request and response sequence
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      state <= IDLE;
      cfg_in_ready <= 1'b0;
      cfg_out_valid <= 1'b0;
      bus_valid <= '0;
    end else begin
      bus_valid <= '0;
      case (state)
        IDLE: begin
          cfg_in_ready <= ~accept;
          if (accept) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (forward_access && !decode_error) begin
            bus_valid <= decode_select;
            state <= WAIT;
          end else begin
            cfg_out_valid <= 1'b1;
            state <= RESPOND;
          end
        end
        WAIT: begin
          if (answer_valid || timer == TIMEOUT) begin
            cfg_out_valid <= 1'b1;
            state <= RESPOND;
          end
        end
        default: begin
          if (cfg_out_ready) begin
            cfg_out_valid <= 1'b0;
            cfg_in_ready <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // partition request and response registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timer <= '0;
      waiting <= '0;
      waiting_result <= 1'b0;
      bus_write <= 1'b0;
      bus_address <= '0;
      bus_write_data <= '0;
      response_error <= 1'b0;
      response_data <= '0;
    end else begin
      if (accept) begin
        timer <= '0;
      end else if (state == DECODE || state == WAIT) begin
        timer <= timer + 1'b1;
      end
      if (state == DECODE) begin
        waiting <= decode_select & {PARTITIONS{forward_access & ~decode_error}};
        waiting_result <= result_read;
        bus_write <= request_write;
        bus_address <= decode_address;
        bus_write_data <= request_data;
        response_error <= decode_error;
        response_data <= (request_write | decode_error) ? '0 : register_read_data;
      end
      if (state == WAIT) begin
        response_error <= ~answer_valid | answer_error;
        response_data <= '0;
        if (answer_valid && !answer_error && !request_write) begin
          response_data <= {answer_data[BUS_DATA_WIDTH-1:1], waiting_result ? bist_done : answer_data[0]};
        end
      end
    end
  end

  assign cfg_out_data = {request_write, response_error, request_target, request_tag, request_address, response_data};

endmodule
