"""Hex word files as read by $readmemh."""

END_OF_RECORDS = 0xFFFFFFFF
END_OF_RESULTS = 0xFFFFFFFFFFFFFFFF


def read_words(path, terminator=None):
    """Words of a hex file up to its terminator, without comments and blank lines."""
    words = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//", 1)[0].strip()
            if not text:
                continue
            word = int(text, 16)
            if word == terminator:
                break
            words.append(word)
    return words


def format_words(header, words, digits, terminator=None):
    lines = [f"// {text}" for text in header]
    lines += [f"{word:0{digits}x}" for word in words]
    if terminator is not None:
        lines.append(f"{terminator:0{digits}x}")
    return "\n".join(lines) + "\n"
