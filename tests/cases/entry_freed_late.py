import sys

# Write-buffer entry 0 is freed only when entry 1 is written, together with entry 1.
text = sys.stdin.read()
old = "entry_used[buffer_head] <= 1'b0;"
if text.count(old) != 1:
    sys.exit("entry_freed_late: no write-buffer release in the source")
sys.stdout.write(text.replace(old, "if (buffer_head) entry_used <= 2'b00;"))
