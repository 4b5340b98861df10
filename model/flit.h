// Flits of a run, kept in one pool and referred to by index
#pragma once

#include <vector>

struct Flit {
    int source = 0;
    int destination = 0;
    int vc = 0;
    bool head = false;
    bool tail = false;
    long packet = 0;
    long order = 0; // position in the stream of its (source, destination, VC)
    long rx_cycle = 0;
};

using FlitPool = std::vector<Flit>;

// Port numbering
inline int tile_of_port(int port) { return port >> 3; }
inline int local_of_port(int port) { return (port & 7) ^ ((port & 8) ? 7 : 0); }
inline int row_of_tile(int tile) { return (tile & 1) ^ (tile >> 1); }
inline int column_of_tile(int tile) { return tile >> 1; }
inline int column_of_port(int port) { return port >> 4; }

// Output index o inside its column
inline int output_index(int port)
{
    return row_of_tile(tile_of_port(port)) * 8 + local_of_port(port);
}

// Scheduler input index n inside a column
inline int input_index(int port)
{
    int tile = tile_of_port(port);
    return row_of_tile(tile) * 16 + column_of_tile(tile) * 8 + local_of_port(port);
}

inline int port_of_output(int column, int output)
{
    int row = output >> 3;
    int tile = column ? (row ? 2 : 3) : (row ? 1 : 0);
    int local = output & 7;
    return tile * 8 + ((tile & 1) ? 7 - local : local);
}

inline int port_of_input(int input)
{
    int row = input >> 4;
    int column = (input >> 3) & 1;
    int tile = column ? (row ? 2 : 3) : (row ? 1 : 0);
    int local = input & 7;
    return tile * 8 + ((tile & 1) ? 7 - local : local);
}
