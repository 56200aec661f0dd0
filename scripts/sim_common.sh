# ============================================================================
# sim_common.sh  Helpers shared by the netlist simulation checks
# ============================================================================

# Every message goes out on the check's one verdict line.
fail() {
  echo "FAIL $check_name: $*"
  exit 1
}

need_file() {
  [ -s "$1" ] || fail "$2 is missing ($1)"
}

# A build is kept while the hashes of its inputs and the tool version stay the
# same. Dates would not do, because a netlist can be swapped for an older one
# by a make variable.
build_is_current() {
  local key=$1
  shift
  local version=$1
  shift
  { echo "$version"; sha1sum "$@"; } > "$key.new"
  if [ -f "$key" ] && cmp -s "$key" "$key.new"; then
    rm "$key.new"
    return 0
  fi
  return 1
}

accept_build() {
  mv "$1.new" "$1"
}

seconds_since() {
  echo $(( $(date +%s) - $1 ))
}
