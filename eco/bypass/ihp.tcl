# bypass on the IHP spare pool. The spare flop's Q is the register. Each island has two and2, so two of the
# fold's four registers take an and2 behind a local inverter of the register and the other two a nor2 of their
# inverted data (an inverter, or a nand2 with both inputs on the data); the update start takes a nor2 of its
# inverted data as well.
set bypass_flop_output Q

# the route gives up after this many iterations, since the held nets leave it nothing to rip up
set bypass_route_iterations 12

# spares passed over, by name pattern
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
      {fold_x and2 {A {d} B {gate bypass_low}} sincos/pipeline[0].x*}
      {fold_y_low_data_low nand2 {A {d sincos/pipeline[0].y[0]*} B {d sincos/pipeline[0].y[0]*}}}
      {fold_y_low nor2 {A {gate fold_y_low_data_low} B {flop}} sincos/pipeline[0].y[0]*}
      {fold_y_mid and2 {A {d} B {gate bypass_low}} sincos/pipeline[0].y[14]*}
      {fold_y_high_data_low inv {A {d sincos/pipeline[0].y[15]*}}}
      {fold_y_high nor2 {A {gate fold_y_high_data_low} B {flop}} sincos/pipeline[0].y[15]*}
    }
  }
}
