// Receive pipeline types

package rpe_receive_pkg;

  // Operation kinds
  localparam logic [1:0] KIND_RTS = 2'd0;
  localparam logic [1:0] KIND_POST = 2'd1;
  localparam logic [1:0] KIND_CREDIT = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  // CTS status codes
  localparam logic [3:0] CTS_OK = 4'd0;
  localparam logic [3:0] CTS_NO_BUFFER = 4'd1;
  localparam logic [3:0] CTS_NO_CREDIT = 4'd2;
  localparam logic [3:0] CTS_ZERO_ASK = 4'd3;

  // Completion kinds and command error codes
  localparam logic [3:0] COMPLETION_CMD_ERROR = 4'd3;
  localparam logic [3:0] COMPLETION_CFG_READ = 4'd4;
  localparam logic [3:0] ERROR_BAD_OPCODE = 4'd1;
  localparam logic [3:0] ERROR_ZERO_LENGTH = 4'd2;
  localparam logic [3:0] ERROR_BUFFERS_FULL = 4'd5;

  // One operation of the receive pipeline
  // The amount is the bytes asked by an RTS, the credit returned by a CREDIT
  // or the buffer length of a POST.
  typedef struct packed {
    logic [1:0]  kind;
    logic [7:0]  rctx;
    logic [8:0]  sctx;
    logic [31:0] amount;
    logic [38:0] base;
    logic [11:0] tag;
    logic [3:0]  status;
  } receive_op_t;

  // Working copy of a receive context
  // The last two fields are derived from the others and are never stored,
  // so that the update of back-to-back operations needs no subtraction first.
  typedef struct packed {
    logic [31:0] credit;
    logic [23:0] used;
    logic [23:0] length0;
    logic [23:0] length1;
    logic [1:0]  posted;
    logic        current;
    logic [38:0] base0;
    logic [38:0] base1;
    logic [23:0] left;
    logic [38:0] next_offset;
  } receive_context_t;

  // CTS fields on their way to the port
  typedef struct packed {
    logic [38:0] offset;
    logic [23:0] window;
    logic [7:0]  rctx;
    logic [8:0]  sctx;
    logic [3:0]  status;
  } cts_fields_t;

endpackage
