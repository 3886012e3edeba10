#!/bin/sh
# ============================================================================
# stage_digests.sh : tool identity and stage output hashes of a build
# ============================================================================
# Usage: stage_digests.sh BUILD | stage_digests.sh --tools
# Two builds of one commit can be compared line by line, so that the first
# stage whose output differs between machines is found. Databases are
# written without dates, so equal content gives equal hashes.

set -e
build=$1
platform=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}

# Tools and kit
for tool in openroad yosys; do
  binary=$(sed -n 's/.*exec \([^ ]*\) .*/\1/p' "$(command -v $tool)" 2>/dev/null)
  [ -n "$binary" ] || binary=$(command -v $tool)
  printf 'tool %-10s %s\n' "$tool" "$(sha256sum < "$binary" | cut -c1-16)"
done
printf 'tool %-10s %s\n' kit "$(find "$platform/lib" "$platform/lef" -type f | sort | xargs cat | sha256sum | cut -c1-16)"

# The stage stamps take the lines above alone
if [ "$build" = "--tools" ]; then
  exit 0
fi
printf 'tool %-10s %s\n' signoff "$(signoff --version 2>&1 | tr ' ' '_')"
printf 'cpu  %s\n' "$(sed -n 's/^model name[^:]*: //p' /proc/cpuinfo | head -1 | tr ' ' '_') $(nproc)"

# Stage outputs in flow order
for level in sfe_bank sfe eco/sfe_bank eco/sfe; do
  for file in 1_synth.v 2_floorplan.odb 3_place.odb 4_cts.odb 5_1_global_route.odb 5_route.odb \
              5_eco.odb 6_final.odb 6_final.v 6_final.gds views/sfe_bank.lef \
              views/sfe_bank_SS.lib views/sfe_bank_TT.lib views/sfe_bank_FF.lib; do
    if [ -f "$build/$level/$file" ]; then
      printf 'file %-32s %s\n' "$level/$file" "$(sha256sum < "$build/$level/$file" | cut -c1-16)"
    fi
  done
done
