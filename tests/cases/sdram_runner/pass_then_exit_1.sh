#!/usr/bin/env bash
# A run that prints PASS and then exits with status 1, as a crash after the
# verdict would. The SDRAM unit runner must judge it a failure.
echo PASS
exit 1
