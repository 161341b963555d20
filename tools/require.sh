#!/usr/bin/env bash
# Usage: bash tools/require.sh

status=0
require() {
    local tool=$1 version=$2
    if ! command -v "$tool" > /dev/null; then
        echo "missing tool: $tool"
        status=1
        return
    fi
    local found
    found=$("$tool" --version 2>&1 | head -1)
    if [[ "$found" != *" $version"* ]]; then
        echo "$tool: found '$found', the flow is set up for $version"
        status=1
    fi
}

require gatesyn 0.19.0
require laypnr 0.25.0
require poppy 2026-12-14
require eqcheck 0.14.0
exit $status
