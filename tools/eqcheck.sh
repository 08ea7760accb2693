#!/bin/sh
# Equivalence of a level's last netlist and its RTL with eqcheck, in two proofs
# usage: eqcheck.sh WORK TOP NETLIST SYNTH_NETLIST FILELIST STAGES "LIBERTY..." "CLOCKS..." "HELD_LOW..." SCAN_OUT BUDGET THREADS
set -e
[ $# -eq 12 ] || { echo "usage: eqcheck.sh WORK TOP NETLIST SYNTH_NETLIST FILELIST STAGES LIBERTY CLOCKS HELD_LOW SCAN_OUT BUDGET THREADS" >&2; exit 2; }
root=$(pwd)

# A path as given if absolute, else from the checkout
from_root() { case "$1" in /*) echo "$1" ;; *) echo "$root/$1" ;; esac; }
work=$1 top=$2 netlist=$3 synth_netlist=$4 filelist=$5 stages=$6 liberty=$7 clocks=$8 held_low=$9
shift 9
scan_out=$1 budget=$2 threads=$3
for file in "$netlist" "$synth_netlist" "$filelist" $liberty; do
    [ -f "$file" ] || { echo "eqcheck.sh: missing $file" >&2; exit 1; }
done
[ -d "$stages" ] || { echo "eqcheck.sh: missing stages folder $stages" >&2; exit 1; }

# eqcheck refuses paths through links and inputs in its own folder
rm -rf "$work"
mkdir -p "$work"
work=$(readlink -f "$work")
mkdir -p "$work/in" "$work/rtl" "$work/layout"

# Reference from the RTL, without the scan outputs that layout fills in
sources=$(grep -v '^[#+-]' "$filelist" | sed "s|^|$root/|")
libs=""
for lib in $liberty; do libs="$libs --lib $(from_root "$lib")"; done
gatesyn ref --top "$top" $libs --remove-port "$scan_out" --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1 || { tail -20 "$work/ref.log"; exit 4; }

# Copies of both netlists lose the scan outputs too: the port becomes a plain wire
strip_scan_out() {
    awk -v port="$scan_out" '
        /^module / { in_header = 1 }
        in_header { gsub("[ ]*" port "[ ]*,", ""); gsub(",[ ]*" port "[ ]*\\)", ")") }
        in_header && /\);/ { in_header = 0 }
        $1 == "output" && $NF == port ";" { sub("output", "wire") }
        { print }
    ' "$1" > "$2"
    grep -q "wire.* $scan_out;" "$2" || { echo "eqcheck.sh: $scan_out not found in $1" >&2; exit 4; }
}
strip_scan_out "$(from_root "$synth_netlist")" "$work/in/synth.v"
strip_scan_out "$(from_root "$netlist")" "$work/in/net.v"

# The RTL against the synthesized netlist, guided by synthesis's stages, and
# that netlist against the last one. A direct proof of the routed netlist
# against the RTL left the lanes' multipliers undecided after 50 minutes.
# With more than one clock the pulse guard is off, so crossings and glitches
# are left to sign-off's own checks.
quoted=$(for lib in $liberty; do printf "'%s', " "$(from_root "$lib")"; done | sed 's/, $//')
clock_list=$(for clock in $clocks; do printf "'%s', " "$clock"; done | sed 's/, $//')
constants=$(for port in $held_low; do printf "%s: 0, " "$port"; done | sed 's/, $//')
control_rule=on
[ $(echo $clocks | wc -w) -gt 1 ] && control_rule=off
write_job() {
    sed -e "s|@GOLDEN@|$2|" -e "s|@CANDIDATE@|$3|" -e "s|@HINTS@|$4|" -e "s|@TOP@|$top|g" \
        -e "s|@LIBERTY@|$quoted|" -e "s|@CLOCKS@|$clock_list|" -e "s|@CONSTANTS@|$constants|" \
        -e "s|@CONTROL_RULE@|$control_rule|" -e "s|@BUDGET@|$budget|" -e "s|@THREADS@|$threads|" \
        "$root/tools/eqcheck_job.yaml" > "$1/job.yaml"
}
cp -r "$(from_root "$stages")" "$work/rtl/stages"
write_job "$work/rtl" "['$work/in/ref.v', '$work/in/ref.v.boxes']" "['$work/in/synth.v', '$work/in/ref.v.boxes']" "['stages']"
write_job "$work/layout" "['$work/in/synth.v']" "['$work/in/net.v']" "[]"

for step in rtl layout; do
    echo "eqcheck.sh: $step"
    (cd "$work/$step" && eqcheck --config job.yaml) || { status=$?; echo "eqcheck.sh: $step proof failed (exit $status)"; exit $status; }
done
echo "eqcheck.sh: $netlist equals the RTL of $top (through $synth_netlist)"
