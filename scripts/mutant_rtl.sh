#!/bin/sh
# Copies rtl/ into a folder and builds one named mutant into the copy:
#   scripts/mutant_rtl.sh symbol_index|count_replace|window_announce|ready_unreset|replace_step FOLDER
set -eu

name=$1
folder=$2

# The copy is made beside the folder, and only files that differ replace
# the old ones, so a bench built on the folder is not rebuilt for nothing
fresh=$folder.fresh
rm -rf "$fresh"
mkdir -p "$fresh" "$folder"
cp -p rtl/* "$fresh"/

case $name in
  symbol_index)
    # Bit 6 of the symbol index register stuck at 0
    sed -i 's/^\( *symbol_index <= \)index_after;/\1index_after \& ~16'"'"'h0040;/' \
      "$fresh/xtc_top_admission.sv"
    changed=xtc_top_admission.sv
    ;;
  count_replace)
    # Bit 5 of count_replace stuck at 0 where count() returns the value it
    # was given, in u_part0 alone, through a parameter that only the copy has
    sed -i -e '0,/^($/s//#(parameter bit MUTANT = 1'"'"'b0) (/' \
      -e 's/^\( *count_replace <= \)\(count(count_replace, count_clear\[3\], capture_replace_event)\);/\1\2 \&\n        ~((MUTANT \&\& !count_clear[3] \&\& !(capture_replace_event \&\& count_replace != 16'"'"'hFFFF)) ?\n          16'"'"'h0020 : 16'"'"'h0000);/' \
      "$fresh/xtc_part.sv"
    sed -i 's/^\( *\)xtc_part u_part0 (/\1xtc_part #(.MUTANT(1'"'"'b1)) u_part0 (/' "$fresh/xtc_top.sv"
    changed="xtc_part.sv xtc_top.sv"
    ;;
  window_announce)
    # A coefficient write compared with the announced group as if bit 1 of
    # its own group were set, so that an announce of its own group does not
    # hold it (the window compare stays as it is). The design's own check of
    # writes in a window becomes a cover, so the bench's checks must see it.
    sed -i 's/window_write: assert property/window_write: cover property/' "$fresh/xtc_part.sv"
    perl -0 -i -pe 's/!\(request_write && window_blocks\(request_group, window_open, window_group,\s*announce_window, start_group\)\)/!(request_write \&\& ((window_open \&\& window_group == request_group) ||\n                                         (announce_window \&\& start_group == (request_group | 7\x27d2))))/' \
      "$fresh/xtc_part.sv"
    changed=xtc_part.sv
    ;;
  ready_unreset)
    # The AXI slave as before its ready registers were reset by rst_n's
    # synchronizer: that synchronizer only stops a new ready being raised
    sed -i -e 's/^\( *assign ready_rst_n = rst_n\) && rst_on_axi_n;/\1;/' \
      -e 's/^\( *if (state == IDLE && !taken && !hold_any\)) begin/\1 \&\& rst_on_axi_n) begin/' \
      "$fresh/xtc_top_axi.sv"
    changed=xtc_top_axi.sv
    ;;
  replace_step)
    # CAPTURE_REPLACE counted from the row register one cycle after the flag
    # has reached it
    sed -i 's/^\( *assign capture_replace_event = (capture_step == \)3'"'"'d3\() \&\& capture_row\[0\];\)/\13'"'"'d4\2/' \
      "$fresh/xtc_part.sv"
    changed=xtc_part.sv
    ;;
  *)
    echo "unknown mutant $name" >&2
    exit 1
    ;;
esac

for file in $changed; do
  if cmp -s "rtl/$file" "$fresh/$file"; then
    echo "mutant $name left $file unchanged" >&2
    exit 1
  fi
  diff "rtl/$file" "$fresh/$file" || true
done

for path in "$fresh"/*; do
  file=${path##*/}
  if ! cmp -s "$path" "$folder/$file"; then
    cp -p "$path" "$folder/$file"
  fi
done
rm -rf "$fresh"
