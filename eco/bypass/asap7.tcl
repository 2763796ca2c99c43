# bypass on the ASAP7 spare pool. The scan flop has only QN, so the spare flop's output is the inverted
# register; the fold's registers and the update start take it through AND2s.
set bypass_flop_output QN

# the route gives up after this many iterations, since the held nets leave it nothing to rip up
set bypass_route_iterations 12

# loads that a net may reach when the change adds one (0: no limit)
set bypass_max_fanout 0

# spares passed over, by name pattern
set bypass_avoid {}

# groups of spares, each taken from the nearest island with every kind free, nearest to the anchor cells
set bypass_groups {
  control {
    anchors {control/update_stage[2]* control/config_gate/gate}
    gates {
      {bypass flop {D {gate hold}}}
      {bypass_true inv {A {flop}}}
      {enable_low inv {A {net control/config_enable}}}
      {packet_bit and2 {A {net word_q[8]} B {reset 1}}}
      {hold ao22 {A1 {net control/config_enable} A2 {gate packet_bit} B1 {gate enable_low} B2 {gate bypass_true}}}
      {update_start and2 {A {d} B {flop}} control/update_stage[2]*}
    }
  }
  fold_x {
    anchors {sincos/pipeline[0].x* sincos/pipeline[0].y[0]*}
    gates {
      {fold_x and2 {A {d} B {flop}} sincos/pipeline[0].x*}
      {fold_y_low and2 {A {d} B {flop}} sincos/pipeline[0].y[0]*}
    }
  }
  fold_y {
    anchors {sincos/pipeline[0].y[1*}
    gates {
      {fold_y_high and2 {A {d} B {flop}} sincos/pipeline[0].y[1*}
    }
  }
}
