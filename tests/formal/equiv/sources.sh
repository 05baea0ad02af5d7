# ============================================================================
# sources.sh
# Reference and design copies of a unit, sourced by the equivalence scripts
# ============================================================================
# Needs module, revision, edit and out. Writes $out/reference.sv, the unit at
# the revision renamed to <unit>_reference, and $out/design.sv, the working
# copy with the planted edit if one is given. Exits with FAIL when either
# cannot be made.
mkdir -p "$out"

git show "$revision:rtl/core/$module.sv" | sed -E "s/^module $module( |#|\$)/module ${module}_reference\1/" >"$out/reference.sv"
grep -qE "^module ${module}_reference( |#|\$)" "$out/reference.sv" || { echo "FAIL $module: no reference at $revision"; exit 1; }

# EQUIV_DESIGN_REVISION proves a committed design instead of the working tree
if [ -n "${EQUIV_DESIGN_REVISION:-}" ]; then
  git show "$EQUIV_DESIGN_REVISION:rtl/core/$module.sv" >"$out/design.sv"
else
  cp "rtl/core/$module.sv" "$out/design.sv"
fi
cp "$out/design.sv" "$out/design_unedited.sv"
if [ -n "$edit" ]; then
  sed -i "$edit" "$out/design.sv"
  if cmp -s "$out/design_unedited.sv" "$out/design.sv"; then
    echo "FAIL $module: the edit does not apply"
    exit 1
  fi
fi
