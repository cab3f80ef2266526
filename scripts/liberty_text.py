import re


def block_end(text, start):
    depth = 0
    for index in range(text.index('{', start), len(text)):
        if text[index] == '{':
            depth += 1
        elif text[index] == '}':
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit('liberty: unbalanced braces after offset %d' % start)


# every pin group, outermost first, as (name, start, end)
def pin_blocks(text):
    end = 0
    for match in re.finditer(r'\bpin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text):
        if match.start() < end:
            continue
        end = block_end(text, match.start())
        yield match.group(1), match.start(), end
