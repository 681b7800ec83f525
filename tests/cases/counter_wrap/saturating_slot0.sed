# Deliberate fault for the self-test of the slot 0 wrap run: slot 0's conflict counter stops at 65535 in place of wrapping.
s/^\( *\)counter <= counter + 16'd1;$/\1counter <= (slot == 0 \&\& counter == 16'hFFFF) ? counter : counter + 16'd1;/
