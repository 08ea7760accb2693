#!/bin/sh
# Equivalence of a level's last netlist and its RTL with eqcheck
# usage: eqcheck.sh WORK TOP NETLIST FILELIST STAGES "LIBERTY..." CLOCK SCAN_ENABLE SCAN_OUT BUDGET THREADS
set -e
[ $# -eq 11 ] || { echo "usage: eqcheck.sh WORK TOP NETLIST FILELIST STAGES LIBERTY CLOCK SCAN_ENABLE SCAN_OUT BUDGET THREADS" >&2; exit 2; }
root=$(pwd)
work=$1 top=$2 netlist=$3 filelist=$4 stages=$5 liberty=$6 clock=$7 scan_enable=$8 scan_out=$9
shift 9
budget=$1 threads=$2
for file in "$netlist" "$filelist" $liberty; do
    [ -f "$file" ] || { echo "eqcheck.sh: missing $file" >&2; exit 1; }
done
[ -d "$stages" ] || { echo "eqcheck.sh: missing stages folder $stages" >&2; exit 1; }

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work"
work=$(readlink -f "$work")
mkdir -p "$work/in"
cp -r "$stages" "$work/in/stages"

# Reference from the RTL, without the scan outputs that layout fills in
sources=$(grep -v '^[#+-]' "$filelist" | sed "s|^|$root/|")
libs=""
for lib in $liberty; do libs="$libs --lib $root/$lib"; done
gatesyn ref --top "$top" $libs --remove-port "$scan_out" --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 4; }

# The netlist's copy loses the scan outputs too: the port becomes a plain wire
awk -v port="$scan_out" '
    /^module / { in_header = 1 }
    in_header { gsub("[ ]*" port "[ ]*,", ""); gsub(",[ ]*" port "[ ]*\\)", ")") }
    in_header && /\);/ { in_header = 0 }
    $1 == "output" && $NF == port ";" { sub("output", "wire") }
    { print }
' "$root/$netlist" > "$work/in/net.v"
grep -q "wire.* $scan_out;" "$work/in/net.v" || { echo "eqcheck.sh: $scan_out not found in $netlist" >&2; exit 4; }

quoted=$(for lib in $liberty; do printf "'%s', " "$root/$lib"; done | sed 's/, $//')
sed -e "s|@TOP@|$top|g" -e "s|@LIBERTY@|$quoted|" -e "s|@CLOCK@|$clock|" -e "s|@SCAN_ENABLE@|$scan_enable|" \
    -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" "$root/tools/eqcheck_job.yaml" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
