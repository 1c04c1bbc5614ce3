// allier-ecm shared constants

package ecm_pkg;

  localparam int NUM_PHYS = 16;
  localparam int PHY_W = 4;
  localparam int PORT_W = 4;
  localparam int RATE_W = 4;
  localparam int DWORD_W = 32;
  localparam int TAG_W = 2;
  localparam int FLIT_W = DWORD_W + TAG_W;
  localparam int KEY_W = 27;
  localparam int SAS_W = 64;
  localparam int FRAME_W = 256;
  localparam int FRAME_WORDS = 64;
  localparam int FRAME_INDEX_W = 6;
  localparam int BUFFER_DWORDS = 120;

  // dword tags
  localparam logic [TAG_W-1:0] TAG_DATA = 2'd0;
  localparam logic [TAG_W-1:0] TAG_PRIMITIVE = 2'd1;
  localparam logic [TAG_W-1:0] TAG_IDLE = 2'd2;
  localparam logic [TAG_W-1:0] TAG_CLOSE = 2'd3;

  // response result codes
  localparam logic [3:0] RESULT_ACCEPT = 4'd0;
  localparam logic [3:0] RESULT_NO_DESTINATION = 4'd1;
  localparam logic [3:0] RESULT_BAD_RATE = 4'd2;
  localparam logic [3:0] RESULT_RETRY = 4'd3;
  localparam logic [3:0] RESULT_BAD_DESTINATION = 4'd4;

endpackage
