import re
import sys

# Concurrent assertions of the RTL, labelled, up to the closing semicolon
ASSERTION = re.compile(r"^[ \t]*\w+[ \t]*:[ \t]*assert[ \t]+property\b.*?;[ \t]*\n", re.M | re.S)

removed = 0
for path in sys.argv[1:]:
    with open(path) as file:
        text = file.read()
    text, count = ASSERTION.subn("", text)
    removed += count
    with open(path, "w") as file:
        file.write(text)
print(f"{removed} assertions removed")
