fail() {
  echo "$CHECK FAIL: $*"
  exit 1
}

need_tools() {
  local tool
  for tool in "$@"; do
    command -v "$tool" >/dev/null || fail "tool $tool is not installed"
  done
}

need_files() {
  local file
  for file in "$@"; do
    [[ -s $file ]] || fail "missing $file"
  done
}

# netlist LEVEL STAGE FOLDER sets NETLIST to the netlist of a level at a stage:
# signoff is the final netlist that signoff wrote, a stage with a .v file under build/LEVEL is
# read as it is, and any other stage is written from build/LEVEL/STAGE.odb into FOLDER
netlist() {
  local level=$1 stage=$2 folder=$3
  if [[ $stage == signoff ]]; then
    NETLIST=build/signoff/$level/layout/final.v
    need_files "$NETLIST"
  elif [[ -s build/$level/$stage.v ]]; then
    NETLIST=build/$level/$stage.v
  else
    need_files "build/$level/$stage.odb"
    NETLIST=$folder/$level.$stage.v
    if [[ ! -s $NETLIST || build/$level/$stage.odb -nt $NETLIST ]]; then
      mkdir -p "$folder"
      CHECK_DB=build/$level/$stage.odb CHECK_NETLIST=$NETLIST \
        openroad -no_init -no_splash -exit -threads 4 scripts/write_netlist.tcl > "$NETLIST.log" 2>&1 \
        || fail "write_verilog on build/$level/$stage.odb failed, see $NETLIST.log"
    fi
  fi
}

# estimated LEVEL STAGE FOLDER sets SPEF to the parasitics that OpenROAD estimates from the placement
# of build/LEVEL/STAGE.odb; they are the same at every corner
estimated() {
  local level=$1 stage=$2 folder=$3
  need_files "build/$level/$stage.odb"
  SPEF=$folder/$level.$stage.spef
  if [[ ! -s $SPEF || build/$level/$stage.odb -nt $SPEF ]]; then
    mkdir -p "$folder"
    CHECK_LEVEL=$level CHECK_DB=build/$level/$stage.odb CHECK_SPEF=$SPEF \
      openroad -no_init -no_splash -exit -threads 4 scripts/estimate_parasitics.tcl > "$SPEF.log" 2>&1 \
      || fail "estimate_parasitics on build/$level/$stage.odb failed, see $SPEF.log"
    need_files "$SPEF"
  fi
}

# the kit models are of the RVT flavour, and the other flavours share their function
simulation_copy() {
  sed -E 's/_ASAP7_75t_(L|SL|R)\b/_ASAP7_75t_R/g' "$1" > "$2"
}

KIT_MODELS=$FLOW_HOME/platforms/asap7/verilog/stdcell
