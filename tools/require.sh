#!/usr/bin/env bash
# Fails when one of the team's tools is missing from PATH
status=0
for tool in gatesyn laypnr eqcheck poppy; do
    command -v "$tool" >/dev/null || { echo "missing tool: $tool"; status=1; }
done
exit $status
