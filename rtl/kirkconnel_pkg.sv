// Kirkconnel-RTDC shared parameters and token types
package kirkconnel_pkg;

  // objects traced per frame, also the size of the track table
  localparam int MAX_OBJECTS = 11;

  // core cycles from the tracer's claim of a mask buffer to the end of its trace work on that frame
  localparam int TRACE_BOUND = 17000;

  // object or frame trailer, from the tracer
  typedef struct packed {
    logic        trailer;
    logic [15:0] frame;
    logic [3:0]  index;
    logic        overflow;
    logic [7:0]  drops;
    logic        long_contour;
    logic        buffer;
    logic [11:0] length;
    logic [14:0] area;
    logic [11:0] cx;
    logic [9:0]  cy;
    logic [7:0]  xmin;
    logic [7:0]  xmax;
    logic [5:0]  ymin;
    logic [5:0]  ymax;
  } object_t;

  // object with its hull figures, from the hull engine
  typedef struct packed {
    object_t     object;
    logic [15:0] hull_area2;
    logic [13:0] hull_perimeter;
    logic [15:0] deformation;
  } shape_t;

  // object with its track, from the linker
  typedef struct packed {
    shape_t      shape;
    logic [7:0]  track;
    logic        new_track;
  } linked_t;

endpackage
