#!/bin/sh
# Fault test of the ECO compare: one non-patch net's Metal3 segment moved up one track must fail it
#   flow/eco/compare_fault.sh RELEASE.def [WORKDIR]
set -eu
release=$1
work=${2:-${TMPDIR:-/tmp}/compare_fault.$$}
here=$(dirname "$0")
mkdir -p "$work"

# Track step of Metal3 across the rows
step=$(awk '$1 == "TRACKS" && $2 == "Y" && $NF == ";" && $(NF-1) == "Metal3" { print $7; exit }' "$release")
[ -n "$step" ] || { echo "compare_fault: no Metal3 Y tracks in $release"; exit 1; }

# First net is the patch net; the first other net with a horizontal Metal3 segment takes the fault
awk -v step="$step" -v nets="$work/nets.txt" -v moved="$work/moved.txt" '
    $1 == "NETS" { inside = 1 }
    $1 == "END" && $2 == "NETS" { inside = 0 }
    inside && $1 == "-" { net = $2; if (first == "") { first = net; print first > nets } }
    inside && !done && net != first && $1 == "NEW" && $2 == "Metal3" && $3 == "(" && $6 == ")" \
        && $7 == "(" && $9 == "*" && $10 == ")" {
        $5 = $5 + step; $0 = "      " $0; done = 1; print net > moved
    }
    { print }
' "$release" > "$work/eco.def"
[ -s "$work/moved.txt" ] || { echo "compare_fault: no Metal3 segment to move"; exit 1; }
net=$(cat "$work/moved.txt")
echo "compare_fault: net $net moved by $step on Metal3"

# The release against itself passes
python3 "$here/def_eco.py" compare "$release" "$release" "$work/nets.txt" > "$work/same.log" 2>&1 \
    || { cat "$work/same.log"; echo "compare_fault: FAIL, the release against itself did not pass"; exit 1; }

# The faulted copy fails, naming the net
set +e
python3 "$here/def_eco.py" compare "$release" "$work/eco.def" "$work/nets.txt" > "$work/fault.log" 2>&1
status=$?
set -e
cat "$work/fault.log"
if [ "$status" -ne 1 ]; then
    echo "compare_fault: FAIL, compare exited $status, not 1"
    exit 1
fi
if ! grep -qF "DIFFERENCE net $net:" "$work/fault.log"; then
    echo "compare_fault: FAIL, compare did not name $net"
    exit 1
fi
echo "compare_fault: PASS, compare exited 1 naming $net"
