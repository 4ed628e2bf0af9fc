# ------------------------------------------------------------------
# layout_compare.py
# Whether two DEFs hold the same layout
# ------------------------------------------------------------------

import filecmp
import itertools
from collections import Counter

# Sections whose statements mean the same in any order. An export from the
# database writes the blockages in an order of its own.
UNORDERED = ("BLOCKAGES",)

# Longest DEF text quoted in a difference
QUOTE = 100


def quote(text):
    text = " ".join(text.split())
    return f"'{text[:QUOTE]}...'" if len(text) > QUOTE else f"'{text}'"


def items(path):
    """Each line of a DEF as (line, text), and each unordered section as
    (line, header, statements), a statement counted with its first line."""
    with open(path, errors="replace") as text:
        number = 0
        for line in text:
            number += 1
            if not line.startswith(UNORDERED):
                yield number, line.rstrip("\n"), None
                continue
            start, header = number, line.strip()
            section = header.split()[0]
            statements, first_line, words = Counter(), {}, []
            for line in text:
                number += 1
                if line.startswith(f"END {section}"):
                    break
                if not words:
                    statement_line = number
                words += line.split()
                if words and words[-1].endswith(";"):
                    statement = " ".join(words)
                    statements[statement] += 1
                    first_line.setdefault(statement, statement_line)
                    words = []
            else:
                header += " (no END)"
            if words:
                statement = " ".join(words)
                statements[statement] += 1
                first_line.setdefault(statement, statement_line)
            yield start, header, (statements, first_line)


def compare_layouts(first, second):
    """(True, how) when both DEFs hold the same layout, else (False, the first real difference)."""
    if filecmp.cmp(first, second, shallow=False):
        return True, "the same DEF"
    reordered = []
    for one, other in itertools.zip_longest(items(first), items(second)):
        if one is None or other is None:
            shorter, longer, extra = (first, second, other) if one is None else (second, first, one)
            return False, f"{shorter} ends where line {extra[0]} of {longer} holds {quote(extra[1])}"
        (one_line, one_text, one_section), (other_line, other_text, other_section) = one, other
        if one_text != other_text or (one_section is None) != (other_section is None):
            return False, (f"line {one_line} of {first} holds {quote(one_text)}, "
                           f"line {other_line} of {second} {quote(other_text)}")
        if one_section is None:
            continue
        (one_statements, one_first), (other_statements, other_first) = one_section, other_section
        if one_statements == other_statements:
            reordered.append(one_text.split()[0])
            continue
        missing = [(one_first[statement], first, second, statement) for statement in one_statements - other_statements]
        missing += [(other_first[statement], second, first, statement) for statement in other_statements - one_statements]
        line, holder, lacker, statement = min(missing)
        return False, (f"{one_text.split()[0]} of {holder} holds {quote(statement)} at line {line}, "
                       f"which {lacker} lacks")
    if reordered:
        return True, f"the same layout, with its {' and '.join(reordered)} section in another order"
    return True, "the same layout"

