#!/usr/bin/env bash
# Check that the tools of the flow are installed
missing=0
for tool in gatesyn laypnr poppy eqcheck openroad verilator signoff; do
  if command -v "$tool" > /dev/null; then
    echo "tools: $tool $("$tool" --version 2>&1 | head -n 1)"
  else
    echo "tools: $tool is not installed"
    missing=1
  fi
done
exit $missing
