#!/usr/bin/env bash
# Equivalence of a netlist with the RTL, run from the project root:
#   tools/equiv.sh synth                synthesized netlist, build/synth/dunker_rm.v
#   tools/equiv.sh layout NETLIST.v     placed netlist, scan swapped and stitched
#   tools/equiv.sh release RTL LABEL    synthesized netlist against an earlier release's RTL, register by
#                                       register, with a summary of the registers in the run folder
# EQUIV_RTL_DIR, EQUIV_SYNTH_DIR and EQUIV_RUN_DIR point it at another copy of the sources.
# EQUIV_RENAME names a file of "instance register" pairs, for flops that the layout names otherwise.
# EQUIV_TRANSPARENT names a clock gate cell whose every instance in the copy of the netlist becomes a
# plain connection of its CLK to its GCLK, for comparing with a release that has no such gates;
# EQUIV_TRANSPARENT_COUNT, when set, is the number of instances that the netlist must hold. The
# instances are listed in transparent.txt in the run folder, with the nets joined.
# EQUIV_THREADS sets the thread count (8).
# Exit 0 only when eqcheck proves the two equal, and for release with every register paired.
set -euo pipefail

kind=${1:?synth, layout or release}
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
synth=${EQUIV_SYNTH_DIR:-build/synth}
sources=${EQUIV_RTL_DIR:-rtl}
stages=$synth/stages
threads=${EQUIV_THREADS:-8}
case $kind in
  synth) netlist=$synth/dunker_rm.v ;;
  layout) netlist=${2:?placed netlist} ;;
  release)
    netlist=$synth/dunker_rm.v
    sources=${2:?RTL folder of the release}
    label=${3:?name of the release}
    test -s "$sources/dunker_rm.sv" ;;
  *) echo "usage: $0 synth | layout NETLIST.v | release RTL LABEL" >&2; exit 2 ;;
esac
test -s "$netlist"
test -s "$stages/ladder.txt"
test -s tools/equiv_job.yaml

# eqcheck refuses paths through links and inputs in its working folder, so
# it runs in the real folder with its inputs one level below
run=${EQUIV_RUN_DIR:-build/equiv_$kind}
mkdir -p "$run"
run=$(realpath "$run")
rm -rf "$run"/*
mkdir "$run/in"

liberty=()
for vt in LVT RVT SLVT; do
  liberty+=("$libs/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz")
  liberty+=("$libs/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz")
  liberty+=("$libs/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz")
  liberty+=("$libs/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz")
  liberty+=("$libs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64; do
  liberty+=("$libs/$macro.lib")
done

# reference
reference_options=()
for file in "${liberty[@]}"; do
  reference_options+=(--lib "$file")
done
if [ "$kind" = layout ]; then
  reference_options+=(--remove-port scan_out)
fi
"${SYNTH:-gatesyn}" ref --top dunker_rm "${reference_options[@]}" --threads "$threads" \
  --findings "$run/in/ref.findings" -o "$run/in/ref.v" "$sources"/*.sv
cp -r "$stages" "$run/in/stages"

# candidate
# The placed netlist loses scan_out, which the reference no longer has, and
# the tap and filler cells, which have neither function nor Liberty.
if [ "$kind" = layout ]; then
  python3 - "$netlist" "$run/in/net.v" "${EQUIV_RENAME:-}" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
# registers built from spare flops take the names of the registers they implement
if sys.argv[3]:
    for line in open(sys.argv[3]):
        if line.strip() and not line.startswith("#"):
            spare, register = line.split()
            text, renamed = re.subn(rf"(?<=\s){re.escape(spare)}(?=\s*\()", lambda match: f"\\{register} ", text)
            if renamed != 1:
                sys.exit(f"{spare} is not one instance of the netlist")
header = re.search(r"module\s+dunker_rm\s*\((.*?)\);", text, re.S)
ports = [port.strip() for port in header.group(1).split(",")]
kept = ", ".join(port for port in ports if port != "scan_out")
text = text[:header.start(1)] + kept + text[header.end(1):]
text, declared = re.subn(r"\boutput(\s*\[[^\]]*\])?\s+scan_out\s*;", r"wire\1 scan_out;", text)
if declared != 1:
    sys.exit("scan_out is not declared once as an output")
text = re.sub(r"^\s*(TAPCELL|FILLER|DECAP)\w*\s+\S+\s*\(\s*\)\s*;\s*$", "", text, flags=re.M)
open(sys.argv[2], "w").write(text)
EOF
else
  cp "$netlist" "$run/in/net.v"
fi

# each gate of the named cell becomes GCLK = CLK, and nothing else of the netlist changes
if [ -n "${EQUIV_TRANSPARENT:-}" ]; then
  python3 - "$run/in/net.v" "$EQUIV_TRANSPARENT" "${EQUIV_TRANSPARENT_COUNT:-}" "$run/transparent.txt" <<'EOF'
import re
import sys

path, cell, count, listing = sys.argv[1:]
text = open(path).read()
net = r"\\\S+\s|[^\s()]+"
joined = []


def wire(match):
    pins = {pin: value.strip() for pin, value in re.findall(rf"\.(\w+)\s*\(\s*({net})\s*\)", match.group(2))}
    if set(pins) != {"CLK", "ENA", "SE", "GCLK"}:
        sys.exit(f"{cell} {match.group(1)} has not the pins CLK, ENA, SE and GCLK connected")
    joined.append(f"{match.group(1).lstrip(chr(92))} {pins['GCLK']} {pins['CLK']}")
    # an escaped name ends at white space, so each name is followed by one
    return f"  assign {pins['GCLK']} = {pins['CLK']} ;"


text = re.sub(rf"^[ \t]*{re.escape(cell)}\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", wire, text, flags=re.M | re.S)
if not joined:
    sys.exit(f"no instance of {cell} in the netlist")
if count and len(joined) != int(count):
    sys.exit(f"{len(joined)} instances of {cell} in the netlist, where {count} were expected")
open(path, "w").write(text)
open(listing, "w").write("# instance, its GCLK net, the CLK net joined to it\n" +
                         "".join(f"{line}\n" for line in joined))
print(f"{len(joined)} instances of {cell} made transparent, listed in {listing}")
EOF
fi

# registers named alike in both, and the kit's QN flops stated by their D value
if [ "$kind" = release ]; then
  python3 tools/equiv_pairing.py names "$run/in/ref.v" "$run/in/net.v"
  python3 tools/equiv_pairing.py liberty "$run/in" "${liberty[@]}" > "$run/in/liberty.txt"
  mapfile -t liberty < "$run/in/liberty.txt"
fi

# job
# An x that the findings name in the reference (the open default of a
# one-hot choice) may take any value in the netlist. Paired registers allow
# no such x, so there the netlist must agree whatever the x holds.
golden_x=free
if [ "$kind" != release ] && grep -qE '^(x|undriven|full_case|parallel_case) ' "$run/in/ref.findings"; then
  golden_x=dont_care
fi
constants=
if [ "$kind" = layout ]; then
  constants="scan_en: 0"
fi
liberty_list=$(printf "'%s', " "${liberty[@]}")
sed -e "s|@LIBERTY@|${liberty_list%, }|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@CONSTANTS@|$constants|" \
  -e "s|@THREADS@|$threads|" tools/equiv_job.yaml > "$run/job.yaml"

if [ "$kind" != release ]; then
  cd "$run"
  exec "${EQUIV:-eqcheck}" --config job.yaml
fi

# clock gates stand for enables, since the release may gate its flops in
# other groups, and the report lists every difference for the summary
printf '%s\n' "registers: paired" "clock_gates: as_enables" "max_reported_differences: 1000000" >> "$run/job.yaml"
status=0
(cd "$run" && "${EQUIV:-eqcheck}" --config job.yaml) || status=$?
python3 tools/equiv_pairing.py summary "$run" "$label" "$status"
