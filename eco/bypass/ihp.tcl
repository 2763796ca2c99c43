# bypass on the IHP spare pool. The spare flop's Q is the register. Each island has two and2, so the fold's
# four registers take two and2 behind a local inverter, the mux2 with its tied input as the zero, and a nor2
# of the inverted data; the update start takes a nor2 of the inverted data as well.
set bypass_flop_output Q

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
      {fold_y_low and2 {A {d} B {gate bypass_low}} sincos/pipeline[0].y[0]*}
      {fold_y_mid mux2 {A0 {d} A1 {tie} S {flop}} sincos/pipeline[0].y[14]*}
      {fold_y_high_data_low inv {A {d sincos/pipeline[0].y[15]*}}}
      {fold_y_high nor2 {A {gate fold_y_high_data_low} B {flop}} sincos/pipeline[0].y[15]*}
    }
  }
}
