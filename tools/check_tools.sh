#!/bin/sh
# Tools that the flow needs, with their versions
status=0
for tool in gatesyn laypnr poppy eqcheck; do
  if command -v "$tool" >/dev/null 2>&1; then
    echo "tools: $tool $("$tool" --version 2>&1 | head -1)"
  else
    echo "tools: $tool not found"
    status=1
  fi
done
exit $status
