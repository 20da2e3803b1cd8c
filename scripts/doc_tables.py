# ============================================================================
# doc_tables.py
# Paragraphs and simple tables of generated documents
# ============================================================================

import textwrap


def table_text(columns, rows):
    widths = [max(len(column), *(len(row[column]) for row in rows)) for column in columns]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(column.ljust(width) for column, width in zip(columns, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(row[column].ljust(width) for column, width in zip(columns, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def paragraph(text, prefix=""):
    return textwrap.fill(" ".join(text.split()), width=78, initial_indent=prefix, subsequent_indent=prefix)
