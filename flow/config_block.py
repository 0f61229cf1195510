"""A generated block of a sign-off configuration, between its marker lines."""


def replace_block(config, begin, end, lines):
    text = open(config).read().split("\n")
    start = text.index(begin)
    stop = text.index(end)
    text[start:stop + 1] = [begin] + lines + [end]
    open(config, "w").write("\n".join(text))
