# bypass on the IHP spare pool. The spare flop's Q is the register. The fold's y registers hold the quadrant
# decodes 01 and 10 and their or; gating the two decodes at their drivers zeroes all three, so the or's own data
# net, whose pin sits beside a held wire that no route of the change could clear, stays as saved. The x
# register, the nor of the decodes, takes a nor2 of its inverted data, and so does the update start.
set bypass_flop_output Q

# the route gives up after this many iterations, since the held nets leave it nothing to rip up
set bypass_route_iterations 12

# loads that a net may reach when the change adds one: the kit's Liberty limits fanout to 8
set bypass_max_fanout 8

# spares passed over, by name pattern
# island 06, under control's clock and signal wires, left pins that no route of the change reached (ihp-bypass-1)
set bypass_avoid {spare_06_*}

# groups of spares, each taken from the nearest island with every kind free, nearest to the anchor cells
set bypass_groups {
  control {
    anchors {control/update_stage[2]* control/config_gate/gate}
    gates {
      {bypass flop {D {gate hold}}}
      {packet_bit and2 {A {net word_q[8]} B {reset 1}}}
      {hold mux2 {A0 {flop} A1 {gate packet_bit} S {net control/config_enable}}}
      {update_data_low inv {A {d control/update_stage[2]*}}}
      {update_start nor2 {A {gate update_data_low} B {flop}} control/update_stage[2]*}
    }
  }
  fold {
    anchors {sincos/pipeline[0].x* sincos/pipeline[0].y*}
    gates {
      {bypass_low inv {A {flop}}}
      {fold_y_mid and2 {A {source} B {gate bypass_low}} {drive sincos/pipeline[0].y[14]*}}
      {fold_y_high and2 {A {source} B {gate bypass_low}} {drive sincos/pipeline[0].y[15]*}}
      {fold_x_data_low inv {A {d sincos/pipeline[0].x*}}}
      {fold_x nor2 {A {gate fold_x_data_low} B {flop}} sincos/pipeline[0].x*}
    }
  }
}
