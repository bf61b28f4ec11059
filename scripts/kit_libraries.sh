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
