// Shared sizes, codes and stage payloads
package rde_pkg;

  localparam int SLOT_W = 8;
  localparam int OFFSET_W = 24;
  localparam int SEQ_W = 7;
  localparam int STAGING_BEATS = 128;
  localparam int QUEUE_DEPTH = 32;
  localparam int RECORD_DEPTH = 16;

  // Completion status codes
  localparam logic [3:0] ST_OK = 4'd0;
  localparam logic [3:0] ST_SGL_TYPE = 4'd1;
  localparam logic [3:0] ST_PRP_ALIGN = 4'd3;
  localparam logic [3:0] ST_BEYOND_LIST = 4'd4;
  localparam logic [3:0] ST_BEYOND_LENGTH = 4'd5;

  // One host region (PRP page or SGL descriptor) as seen from command offsets.
  // A byte at command offset o inside the region lands at base + (o - start).
  typedef struct packed {
    logic present;
    logic first;
    logic [3:0] kind;
    logic [63:0] base;
    logic [OFFSET_W-1:0] start;
    logic [OFFSET_W:0] stop;
  } region_t;

  // Slot leaving the ingress register (stage 1). A new beat is fresh; a later pass or a resend carries its armed
  // decision, and a later pass its start lane in offset[4:0].
  typedef struct packed {
    logic valid;
    logic fresh;
    logic run;
    logic armed;
    logic [SLOT_W-1:0] slot;
    logic [OFFSET_W-1:0] offset;
    logic [SEQ_W-1:0] seq;
  } beat_t;

  // Beat leaving entry select (stage 5), one per AGU dealing slot
  typedef struct packed {
    logic valid;
    logic drop;
    logic run;
    logic [SLOT_W-1:0] slot;
    logic [OFFSET_W-1:0] offset;
    logic [SEQ_W-1:0] seq;
    logic sgl;
    logic [2:0] page_code;
    logic [OFFSET_W-1:0] length;
    region_t here;
    region_t next;
  } mapped_t;

  // One piece: a contiguous host range inside one region and the command
  typedef struct packed {
    logic valid;
    logic count_only;
    logic [3:0] status;
    logic [4:0] lane;
    logic [5:0] bytes;
    logic [63:0] address;
    logic [9:0] limit;
  } piece_t;

  // Beat leaving the AGUs (stage 7, into the TLP builder at stage 8); more marks a pass that is not the beat's last
  typedef struct packed {
    logic valid;
    logic drop;
    logic run;
    logic more;
    logic [SLOT_W-1:0] slot;
    logic [SEQ_W-1:0] seq;
    piece_t first;
    piece_t second;
  } cut_t;

  // One departure counted by the completion unit
  typedef struct packed {
    logic valid;
    logic [SLOT_W-1:0] slot;
    logic [8:0] bytes;
    logic written;
    logic [3:0] status;
  } departure_t;

endpackage
