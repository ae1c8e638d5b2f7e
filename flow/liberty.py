import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[^\s(){};:,"\\]+|[(){};:,]')


# groups of a Liberty file as (kind, arguments, attributes, children). A simple attribute is kept as its text,
# and a complex one, such as values or index_1, as the list of its arguments
def liberty_groups(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group():
        nonlocal position
        attributes = {}
        children = []
        while tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                attributes[name] = " ".join(value)
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if tokens[position] == "{":
                    position += 1
                    children.append((name, arguments) + group())
                    position += 1
                else:
                    attributes[name] = arguments
                    if tokens[position] == ";":
                        position += 1
            else:
                raise ValueError(f"{path}: '{name} {tokens[position]}' not understood")
        return attributes, children

    if tokens[:2] != ["library", "("]:
        raise ValueError(f"{path} does not begin with a library group")
    position = tokens.index("{") + 1
    try:
        attributes, children = group()
    except IndexError:
        raise ValueError(f"{path} ends inside a group")
    if position != len(tokens) - 1:
        raise ValueError(f"{path} has text after its library group")
    return children
