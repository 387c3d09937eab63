#!/bin/bash
# Manifest of the hand-off views: views_manifest.sh VIEWS RUN FILE...
set -euo pipefail

views=$1
run=$2
shift 2

commit=$(git rev-parse HEAD)
if ! git diff --quiet HEAD --; then
    commit+=+dirty
fi

declare -A content=(
    [rhinestone_dpe.gds]="layout, pins copied to their drawn metal"
    [rhinestone_dpe.v]="netlist, without fillers and tap cells"
    [rhinestone_dpe.lef]="abstract, VDD and VSS pins on the M9 straps, M1 to M8 obstructed"
    [rhinestone_dpe_ss.lib]="timing model at SS, functional mode"
    [rhinestone_dpe_tt.lib]="timing model at TT, functional mode"
    [rhinestone_dpe_ff.lib]="timing model at FF, functional mode"
    [rhinestone_dpe.spef]="extracted parasitics, one RC corner for SS, TT and FF"
    [func.sdc]="functional mode, flat"
    [shift.sdc]="scan shift mode, flat"
)

manifest=$views/manifest.txt
{
    echo "rhinestone_dpe hand-off views"
    echo
    echo "run     $run"
    echo "commit  $commit"
    echo
    printf '%-22s %11s  %-64s  %s\n' file bytes sha256 content
    for file in "$@"; do
        if [[ ! -s $views/$file ]]; then
            echo "views: $views/$file missing or empty" >&2
            exit 1
        fi
        printf '%-22s %11d  %-64s  %s\n' "$file" "$(stat -c %s "$views/$file")" \
            "$(sha256sum "$views/$file" | cut -d ' ' -f 1)" "${content[$file]:?no description for $file}"
    done
    cat <<'EOF'

The kit's extraction rules have one RC corner, so the flow extracts one SPEF,
and the flow and sign-off read it at SS, TT and FF alike. It is handed over
once, not copied under a name for each corner.

The timing models count from the clock pins and include the clock insertion
delay in their arcs. They were written with ideal input edges and without
input driving cells or clock uncertainty. The integration notes compare them
with the block's own timing.

The SDCs were written from the routed database with the clock trees built.
Each port delay is the budget against the clock pin of the register nearest
the mean clock arrival at SS (-reference_pin), so the budgets follow the
trees' insertion delay at every corner.
EOF
} > "$manifest.new"
mv "$manifest.new" "$manifest"
echo "views: $manifest"
