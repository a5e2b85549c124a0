#!/bin/sh
# The SLVT check must fail on a layout with 2 of 3 cells in SLVT, and on a
# layout whose component count does not match its header.
set -u
folder=$(mktemp -d)
trap 'rm -rf "$folder"' EXIT

cat > "$folder/over.def" <<'DEF'
COMPONENTS 4 ;
- a INVx1_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- b NAND2xp5_ASAP7_75t_SL + PLACED ( 0 0 ) N ;
- c INVx1_ASAP7_75t_L + PLACED ( 0 0 ) N ;
- t TAPCELL_ASAP7_75t_L + PLACED ( 0 0 ) N ;
END COMPONENTS
DEF
sed 's/COMPONENTS 4/COMPONENTS 5/' "$folder/over.def" > "$folder/short.def"

status=0
for name in over short; do
  if checks/slvt_share "$folder/$name.def"; then
    echo "slvt share check passed a bad layout ($name)"
    status=1
  fi
done
[ $status -eq 0 ] && echo "slvt share check: fails on bad layouts, as it must"
exit $status
