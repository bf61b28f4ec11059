# the kit's ICG arc from CLK to GCLK is conditioned on (ENA) + (!ENA * SE), which hides its default
# arc when a mode holds the gate open, and shift mode then leaves every gated flop unclocked, so the
# run-time copies drop that condition

# the flow's make exports a KIT_DIR of its own, which holds the unmended files
export KIT_DIR=build/checks/kit

unpack_kit() {
  local file stem
  [[ -f $KIT_DIR/unpacked ]] && return 0
  mkdir -p "$KIT_DIR"
  for file in "$FLOW_HOME"/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_[SFT][SFT]_nldm_2*; do
    stem=$(basename "$file" .gz)
    case $file in
      *.gz) zcat "$file" > "$KIT_DIR/$stem" ;;
      *) cp "$file" "$KIT_DIR/$stem" ;;
    esac
  done
  perl -0pi -e 's/(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";/$1/g' "$KIT_DIR"/asap7sc7p5t_SEQ_*.lib
  grep -q 'cell (ICGx1_ASAP7_75t_L)' "$KIT_DIR/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" || fail "the kit's Liberty files did not unpack into $KIT_DIR"
  touch "$KIT_DIR/unpacked"
}

# shift mode holds every gate's test enable high, but sta's constant propagation takes a kit gate
# whose enable is constant low as closed, whatever its test enable: in the flat shift session the
# APB registers behind the hold and read gates, whose enables psel held low, had no clock. The
# shift copies make each gate a plain cell that passes its clock, so they serve shift mode only.
unpack_shift_kit() {
  unpack_kit
  SHIFT_KIT_DIR=$KIT_DIR/shift
  [[ -f $SHIFT_KIT_DIR/unpacked ]] && return 0
  mkdir -p "$SHIFT_KIT_DIR"
  cp "$KIT_DIR"/*.lib "$SHIFT_KIT_DIR/"
  perl -ni -e 'print unless /^\s*(clock_gating_integrated_cell : \S+|clock_gate_(out|enable|test|clock)_pin : true);/' \
    "$SHIFT_KIT_DIR"/asap7sc7p5t_SEQ_*.lib
  perl -pi -e 's/state_function : "CLK & IQ";/state_function : "CLK";/' "$SHIFT_KIT_DIR"/asap7sc7p5t_SEQ_*.lib
  ! grep -q 'clock_gat' "$SHIFT_KIT_DIR"/asap7sc7p5t_SEQ_*.lib || fail "the shift copies still mark a clock gate"
  touch "$SHIFT_KIT_DIR/unpacked"
}
