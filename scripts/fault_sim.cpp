// Stuck-at fault simulation of the capture cycle

#include <algorithm>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <iostream>
#include <map>
#include <sstream>
#include <string>
#include <tuple>
#include <vector>

namespace {

using Word = std::uint64_t;

struct Value {
    Word one = 0;   // bit set where the value is 1
    Word zero = 0;  // bit set where the value is 0; neither means X
};

bool operator!=(const Value& left, const Value& right) {
    return left.one != right.one || left.zero != right.zero;
}

const Value kUnknown{0, 0};

Value constant(int bit) {
    return bit ? Value{~Word(0), 0} : Value{0, ~Word(0)};
}

// Program tokens: an input index, or one of these
enum Op : int { kZero = -1, kOne = -2, kNot = -3, kAnd = -4, kOr = -5, kXor = -6 };

using Program = std::vector<int>;

enum Kind { kComb, kFlop, kMacro, kNone };
enum Class { kListed, kSpare, kTie, kPad, kClock, kReset, kMacroPins, kClassCount };
const char* const kClassNames[] = {"listed", "spare", "tie", "pad", "clock", "reset", "macro"};

struct CellType {
    std::string name;
    Kind kind = kNone;
    std::vector<std::string> outputNames;
    std::vector<Program> functions;
    std::vector<std::string> forcing;  // per input: forced output for input 0 and 1, '-' for none
    Program observe;
    Program clear;
};

struct Pin {
    std::string name;
    int net = -1;
    int pinClass = -1;  // kClock or kReset where the pin leaves the list, else -1
};

struct Cell {
    int type = 0;
    int cellClass = kListed;
    bool chained = false;
    int rank = -1;
    int level = 0;
    std::string name;
    std::vector<Pin> inputs;
    std::vector<Pin> outputs;
};

enum SourceRole { kFree, kConstZero, kConstOne, kClockPort, kShiftPort };

struct Graph {
    std::vector<std::string> netNames;
    std::vector<int> driver;
    std::vector<std::vector<std::pair<int, int>>> loads;  // cell, input index
    std::vector<char> isOutput;
    std::vector<std::pair<int, SourceRole>> primaryInputs;
    std::vector<int> primaryOutputs;
    std::vector<int> unknownNets;
    std::vector<CellType> types;
    std::vector<Cell> cells;
    std::vector<int> order;     // combinational cells by rank
    std::vector<int> chained;   // chained flops
    int depth = 0;
};

[[noreturn]] void fail(const std::string& message) {
    std::cout << "fault-coverage: FAIL " << message << std::endl;
    std::exit(1);
}

Program parseProgram(std::istringstream& stream) {
    Program program;
    std::string token;
    while (stream >> token) {
        if (token == "0") program.push_back(kZero);
        else if (token == "1") program.push_back(kOne);
        else if (token == "!") program.push_back(kNot);
        else if (token == "*") program.push_back(kAnd);
        else if (token == "+") program.push_back(kOr);
        else if (token == "^") program.push_back(kXor);
        else if (token[0] == 'i') program.push_back(std::stoi(token.substr(1)));
        else fail("graph: unknown program token " + token);
    }
    return program;
}

std::vector<std::string> split(const std::string& text, char separator) {
    std::vector<std::string> parts;
    std::string part;
    std::istringstream stream(text);
    while (std::getline(stream, part, separator)) parts.push_back(part);
    return parts;
}

Pin parsePin(const std::string& text) {
    // name:net:class, the name may hold brackets but no colon
    auto parts = split(text, ':');
    if (parts.size() < 2) fail("graph: bad pin " + text);
    Pin pin;
    pin.name = parts[0];
    pin.net = std::stoi(parts[1]);
    if (parts.size() > 2) {
        if (parts[2] == "clock") pin.pinClass = kClock;
        else if (parts[2] == "reset") pin.pinClass = kReset;
    }
    return pin;
}

Graph readGraph(const std::string& path) {
    std::ifstream input(path);
    if (!input) fail("missing input " + path);
    Graph graph;
    std::string line;
    CellType* type = nullptr;
    Cell* cell = nullptr;
    bool ended = false;
    while (std::getline(input, line)) {
        if (line.empty() || line[0] == '#') continue;
        std::istringstream stream(line);
        std::string key;
        stream >> key;
        if (key == "nets") {
            int count;
            stream >> count;
            graph.netNames.resize(count);
            graph.driver.assign(count, -1);
            graph.loads.resize(count);
            graph.isOutput.assign(count, 0);
        } else if (key == "n") {
            int net;
            stream >> net;
            stream >> graph.netNames.at(net);
        } else if (key == "pi") {
            int net;
            std::string role;
            stream >> net >> role;
            SourceRole value = kFree;
            if (role == "const0") value = kConstZero;
            else if (role == "const1") value = kConstOne;
            else if (role == "clock") value = kClockPort;
            else if (role == "shift") value = kShiftPort;
            graph.primaryInputs.emplace_back(net, value);
        } else if (key == "po") {
            int net;
            stream >> net;
            graph.primaryOutputs.push_back(net);
            graph.isOutput.at(net) = 1;
        } else if (key == "x") {
            int net;
            stream >> net;
            graph.unknownNets.push_back(net);
        } else if (key == "types") {
            int count;
            stream >> count;
            graph.types.resize(count);
        } else if (key == "t") {
            int index, outputs;
            std::string kind;
            stream >> index;
            type = &graph.types.at(index);
            stream >> type->name >> kind >> outputs;
            type->kind = kind == "comb" ? kComb : kind == "flop" ? kFlop : kind == "macro" ? kMacro : kNone;
        } else if (key == "f") {
            std::string pin;
            stream >> pin;
            type->outputNames.push_back(pin);
            type->functions.push_back(parseProgram(stream));
        } else if (key == "e") {
            std::string entry;
            while (stream >> entry) type->forcing.push_back(entry);
        } else if (key == "o") {
            type->observe = parseProgram(stream);
        } else if (key == "c") {
            type->clear = parseProgram(stream);
        } else if (key == "cells") {
            int count;
            stream >> count;
            graph.cells.resize(count);
        } else if (key == "g") {
            int index;
            std::string cellClass, role;
            stream >> index;
            cell = &graph.cells.at(index);
            stream >> cell->type >> cellClass >> role >> cell->rank >> cell->name;
            for (int number = 0; number < kClassCount; ++number) {
                if (cellClass == kClassNames[number]) cell->cellClass = number;
            }
            cell->chained = role == "chained";
        } else if (key == "i") {
            std::string text;
            while (stream >> text) cell->inputs.push_back(parsePin(text));
        } else if (key == "y") {
            std::string text;
            while (stream >> text) cell->outputs.push_back(parsePin(text));
        } else if (key == "end") {
            ended = true;
        } else {
            fail("graph: unknown line " + line);
        }
    }
    if (!ended) fail("graph " + path + " is cut short");

    // Drivers, loads, order and levels
    std::vector<std::pair<int, int>> ranked;
    for (int index = 0; index < static_cast<int>(graph.cells.size()); ++index) {
        Cell& current = graph.cells[index];
        for (int position = 0; position < static_cast<int>(current.inputs.size()); ++position) {
            int net = current.inputs[position].net;
            if (net >= 0) graph.loads[net].emplace_back(index, position);
        }
        for (const Pin& pin : current.outputs) {
            if (pin.net >= 0) graph.driver[pin.net] = index;
        }
        if (current.rank >= 0) ranked.emplace_back(current.rank, index);
        if (current.chained) graph.chained.push_back(index);
    }
    std::sort(ranked.begin(), ranked.end());
    std::vector<int> netLevel(graph.netNames.size(), 0);
    for (const auto& entry : ranked) {
        Cell& current = graph.cells[entry.second];
        int level = 0;
        for (const Pin& pin : current.inputs) {
            if (pin.net >= 0) level = std::max(level, netLevel[pin.net]);
        }
        current.level = level + 1;
        for (const Pin& pin : current.outputs) {
            if (pin.net >= 0) netLevel[pin.net] = current.level;
        }
        graph.depth = std::max(graph.depth, current.level);
        graph.order.push_back(entry.second);
    }
    return graph;
}

// Evaluation of a program over three-valued words
template <typename Fetch>
Value run(const Program& program, Fetch fetch) {
    Value stack[32];
    int top = 0;
    for (int token : program) {
        if (token >= 0) {
            stack[top++] = fetch(token);
            continue;
        }
        switch (token) {
            case kZero: stack[top++] = constant(0); break;
            case kOne: stack[top++] = constant(1); break;
            case kNot: std::swap(stack[top - 1].one, stack[top - 1].zero); break;
            case kAnd: {
                Value right = stack[--top];
                Value& left = stack[top - 1];
                left = Value{left.one & right.one, left.zero | right.zero};
                break;
            }
            case kOr: {
                Value right = stack[--top];
                Value& left = stack[top - 1];
                left = Value{left.one | right.one, left.zero & right.zero};
                break;
            }
            case kXor: {
                Value right = stack[--top];
                Value& left = stack[top - 1];
                left = Value{(left.one & right.zero) | (left.zero & right.one),
                             (left.one & right.one) | (left.zero & right.zero)};
                break;
            }
        }
    }
    return stack[0];
}

// Pattern generator (splitmix64), one stream per mode and block
struct Random {
    Word state;
    explicit Random(Word seed) : state(seed) {}
    Word next() {
        Word z = (state += 0x9e3779b97f4a7c15ULL);
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
        return z ^ (z >> 31);
    }
};

enum Mode { kCapture = 0, kShift = 1 };

struct Fault {
    int cell;
    int pin;        // index into inputs, or outputs when output is set
    bool output;
    int stuck;
    int detectedMode = -1;
    int detectedBlock = -1;
    int detectedBit = -1;
    int point = -1;          // observing flop cell, or output net with pointIsNet
    bool pointIsNet = false;
    bool excited = false;
    bool siteUnknown = false;
    bool unknownAtPoint = false;
};

class Simulator {
public:
    Simulator(const Graph& graph, Word seed) : graph_(graph), seed_(seed) {
        good_.assign(graph.netNames.size(), kUnknown);
        faulty_.assign(graph.netNames.size(), kUnknown);
        stamp_.assign(graph.netNames.size(), 0);
        scheduled_.assign(graph.cells.size(), 0);
        buckets_.resize(graph.depth + 2);
        observed_.assign(graph.cells.size(), kUnknown);
    }

    // Drive the sources of one block and simulate the good machine
    void loadBlock(Mode mode, int block) {
        Random random(seed_ ^ (Word(mode) << 40) ^ (Word(block) * 0x2545f4914f6cdd1dULL));
        std::fill(good_.begin(), good_.end(), kUnknown);
        for (const auto& [net, role] : graph_.primaryInputs) {
            Word bits = random.next();
            switch (role) {
                case kFree: good_[net] = Value{bits, ~bits}; break;
                case kConstZero: good_[net] = constant(0); break;
                case kConstOne: good_[net] = constant(1); break;
                case kClockPort: good_[net] = kUnknown; break;
                case kShiftPort: good_[net] = constant(mode == kShift); break;
            }
        }
        for (int index : graph_.chained) {
            Word bits = random.next();
            for (const Pin& pin : graph_.cells[index].outputs) {
                if (pin.net >= 0) good_[pin.net] = Value{bits, ~bits};
            }
        }
        for (int index : graph_.order) {
            const Cell& cell = graph_.cells[index];
            const CellType& type = graph_.types[cell.type];
            auto fetch = [&](int input) {
                int net = cell.inputs[input].net;
                return net >= 0 ? good_[net] : kUnknown;
            };
            for (std::size_t output = 0; output < cell.outputs.size(); ++output) {
                if (cell.outputs[output].net >= 0) good_[cell.outputs[output].net] = run(type.functions[output], fetch);
            }
        }
        for (int index : graph_.chained) {
            const Cell& cell = graph_.cells[index];
            observed_[index] = run(graph_.types[cell.type].observe, [&](int input) {
                int net = cell.inputs[input].net;
                return net >= 0 ? good_[net] : kUnknown;
            });
        }
    }

    // Chained flops whose clear is not held off in every pattern of the block
    int resetsNotHeld() const {
        int count = 0;
        for (int index : graph_.chained) {
            const Cell& cell = graph_.cells[index];
            Value clear = run(graph_.types[cell.type].clear, [&](int input) {
                int net = cell.inputs[input].net;
                return net >= 0 ? good_[net] : kUnknown;
            });
            if (clear.zero != ~Word(0)) ++count;
        }
        return count;
    }

    const Value& good(int net) const { return good_[net]; }
    const Value& observed(int cell) const { return observed_[cell]; }

    // Simulate one fault against the loaded block; true when detected
    bool simulate(Fault& fault, Mode mode, int block, Value* goodAtPoint = nullptr, Value* faultyAtPoint = nullptr) {
        ++epoch_;
        detectedBits_ = 0;
        const Cell& cell = graph_.cells[fault.cell];
        const CellType& type = graph_.types[cell.type];
        Value stuck = constant(fault.stuck);
        const Pin& pin = fault.output ? cell.outputs[fault.pin] : cell.inputs[fault.pin];
        Value site = pin.net >= 0 ? good_[pin.net] : kUnknown;
        Word excite = fault.stuck ? site.zero : site.one;
        if (~(site.one | site.zero)) fault.siteUnknown = true;
        if (!excite) return false;
        fault.excited = true;
        fault_ = &fault;
        low_ = graph_.depth + 1;
        high_ = 0;

        if (fault.output) {
            if (pin.net < 0) return false;
            setFaulty(pin.net, stuck);
        } else if (type.kind == kComb) {
            auto fetch = [&](int input) { return input == fault.pin ? stuck : value(cell.inputs[input].net); };
            for (std::size_t output = 0; output < cell.outputs.size(); ++output) {
                int net = cell.outputs[output].net;
                if (net < 0) continue;
                Value result = run(type.functions[output], fetch);
                if (result != good_[net]) setFaulty(net, result);
            }
        } else if (cell.chained) {
            Value result = run(type.observe, [&](int input) {
                return input == fault.pin ? stuck : value(cell.inputs[input].net);
            });
            compare(observed_[fault.cell], result, fault.cell, false);
        }

        // Propagate by level, stopping at the first detection
        for (int level = low_; level <= high_ && !detectedBits_; ++level) {
            auto& bucket = buckets_[level];
            for (std::size_t item = 0; item < bucket.size() && !detectedBits_; ++item) {
                evaluate(bucket[item]);
            }
        }
        for (int level = low_; level <= high_; ++level) buckets_[level].clear();
        if (!detectedBits_) return false;

        int bit = __builtin_ctzll(detectedBits_);
        fault.detectedMode = mode;
        fault.detectedBlock = block;
        fault.detectedBit = bit;
        fault.point = detectedPoint_;
        fault.pointIsNet = detectedPointIsNet_;
        if (goodAtPoint) *goodAtPoint = detectedGood_;
        if (faultyAtPoint) *faultyAtPoint = detectedFaulty_;
        return true;
    }

private:
    Value value(int net) const {
        if (net < 0) return kUnknown;
        return stamp_[net] == epoch_ ? faulty_[net] : good_[net];
    }

    void compare(const Value& good, const Value& faulty, int point, bool isNet) {
        Word bits = (good.one & faulty.zero) | (good.zero & faulty.one);
        if (bits) {
            detectedBits_ = bits;
            detectedPoint_ = point;
            detectedPointIsNet_ = isNet;
            detectedGood_ = good;
            detectedFaulty_ = faulty;
        } else if (good != faulty) {
            fault_->unknownAtPoint = true;
        }
    }

    void setFaulty(int net, const Value& result) {
        stamp_[net] = epoch_;
        faulty_[net] = result;
        if (graph_.isOutput[net]) compare(good_[net], result, net, true);
        for (const auto& [load, position] : graph_.loads[net]) {
            const Cell& target = graph_.cells[load];
            if (scheduled_[load] == epoch_) continue;
            const CellType& type = graph_.types[target.type];
            if (type.kind == kComb) {
                scheduled_[load] = epoch_;
                buckets_[target.level].push_back(load);
                low_ = std::min(low_, target.level);
                high_ = std::max(high_, target.level);
            } else if (target.chained) {
                scheduled_[load] = epoch_;
                Value result = run(type.observe, [&](int input) {
                    if (!fault_->output && load == fault_->cell && input == fault_->pin) return constant(fault_->stuck);
                    return value(target.inputs[input].net);
                });
                compare(observed_[load], result, load, false);
            }
        }
    }

    void evaluate(int index) {
        const Cell& cell = graph_.cells[index];
        const CellType& type = graph_.types[cell.type];
        auto fetch = [&](int input) { return value(cell.inputs[input].net); };
        for (std::size_t output = 0; output < cell.outputs.size(); ++output) {
            int net = cell.outputs[output].net;
            if (net < 0) continue;
            Value result = run(type.functions[output], fetch);
            if (result != good_[net]) setFaulty(net, result);
        }
    }

    const Graph& graph_;
    Word seed_;
    std::vector<Value> good_;
    std::vector<Value> faulty_;
    std::vector<unsigned> stamp_;
    std::vector<unsigned> scheduled_;
    std::vector<std::vector<int>> buckets_;
    std::vector<Value> observed_;
    unsigned epoch_ = 0;
    Fault* fault_ = nullptr;
    int low_ = 0;
    int high_ = 0;
    Word detectedBits_ = 0;
    int detectedPoint_ = -1;
    bool detectedPointIsNet_ = false;
    Value detectedGood_;
    Value detectedFaulty_;
};

// Structural reach of every net: chained flop or chip output, SRAM input, flop on no chain
enum Reach { kObserved = 1, kMacroInput = 2, kOffChain = 4 };

std::vector<int> structuralReach(const Graph& graph) {
    std::vector<int> reach(graph.netNames.size(), 0);
    for (int net : graph.primaryOutputs) reach[net] |= kObserved;
    auto loadReach = [&](int net) {
        int bits = 0;
        for (const auto& [load, position] : graph.loads[net]) {
            const Cell& cell = graph.cells[load];
            const CellType& type = graph.types[cell.type];
            if (type.kind == kComb) {
                for (const Pin& pin : cell.outputs) {
                    if (pin.net >= 0) bits |= reach[pin.net];
                }
            } else if (cell.chained) {
                bits |= cell.inputs[position].pinClass < 0 ? kObserved : 0;
            } else if (type.kind == kMacro) {
                bits |= kMacroInput;
            } else if (type.kind == kFlop) {
                bits |= kOffChain;
            }
        }
        return bits;
    };
    for (auto index = graph.order.rbegin(); index != graph.order.rend(); ++index) {
        for (const Pin& pin : graph.cells[*index].outputs) {
            if (pin.net >= 0) reach[pin.net] |= loadReach(pin.net);
        }
    }
    for (std::size_t net = 0; net < reach.size(); ++net) {
        if (graph.driver[net] < 0 || graph.types[graph.cells[graph.driver[net]].type].kind != kComb) {
            reach[net] |= loadReach(static_cast<int>(net));
        }
    }
    return reach;
}

int siteReach(const Graph& graph, const std::vector<int>& reach, const Fault& fault) {
    const Cell& cell = graph.cells[fault.cell];
    const CellType& type = graph.types[cell.type];
    if (fault.output) return cell.outputs[fault.pin].net >= 0 ? reach[cell.outputs[fault.pin].net] : 0;
    if (type.kind == kComb) {
        int bits = 0;
        for (const Pin& pin : cell.outputs) {
            if (pin.net >= 0) bits |= reach[pin.net];
        }
        return bits;
    }
    if (cell.chained) return kObserved;
    return kOffChain;
}

// Equivalence classes: a controlling input with its output, and a net with one load
int collapsedCount(const Graph& graph, const std::vector<Fault>& faults, int* detectedClasses) {
    std::vector<int> parent(faults.size());
    for (std::size_t index = 0; index < parent.size(); ++index) parent[index] = static_cast<int>(index);
    auto find = [&](int index) {
        while (parent[index] != index) index = parent[index] = parent[parent[index]];
        return index;
    };
    auto join = [&](int first, int second) { parent[find(first)] = find(second); };
    std::map<std::tuple<int, int, bool, int>, int> index;
    for (std::size_t number = 0; number < faults.size(); ++number) {
        const Fault& fault = faults[number];
        index[{fault.cell, fault.pin, fault.output, fault.stuck}] = static_cast<int>(number);
    }
    auto lookup = [&](int cell, int pin, bool output, int stuck) {
        auto found = index.find({cell, pin, output, stuck});
        return found == index.end() ? -1 : found->second;
    };
    for (std::size_t cellIndex = 0; cellIndex < graph.cells.size(); ++cellIndex) {
        const Cell& cell = graph.cells[cellIndex];
        const CellType& type = graph.types[cell.type];
        if (cell.cellClass != kListed || type.kind != kComb || cell.outputs.size() != 1) continue;
        for (std::size_t input = 0; input < type.forcing.size() && input < cell.inputs.size(); ++input) {
            for (int stuck = 0; stuck < 2; ++stuck) {
                char forced = type.forcing[input][stuck];
                if (forced == '-') continue;
                int first = lookup(static_cast<int>(cellIndex), static_cast<int>(input), false, stuck);
                int second = lookup(static_cast<int>(cellIndex), 0, true, forced - '0');
                if (first >= 0 && second >= 0) join(first, second);
            }
        }
    }
    for (std::size_t net = 0; net < graph.netNames.size(); ++net) {
        int source = graph.driver[net];
        if (source < 0 || graph.isOutput[net] || graph.loads[net].size() != 1) continue;
        const Cell& driver = graph.cells[source];
        int outputPin = -1;
        for (std::size_t pin = 0; pin < driver.outputs.size(); ++pin) {
            if (driver.outputs[pin].net == static_cast<int>(net)) outputPin = static_cast<int>(pin);
        }
        auto [load, position] = graph.loads[net][0];
        for (int stuck = 0; stuck < 2; ++stuck) {
            int first = lookup(source, outputPin, true, stuck);
            int second = lookup(load, position, false, stuck);
            if (first >= 0 && second >= 0) join(first, second);
        }
    }
    std::vector<char> root(faults.size(), 0);
    std::vector<char> detected(faults.size(), 0);
    int classes = 0;
    for (std::size_t number = 0; number < faults.size(); ++number) {
        int top = find(static_cast<int>(number));
        if (!root[top]) {
            root[top] = 1;
            ++classes;
        }
        if (faults[number].detectedMode >= 0) detected[top] = 1;
    }
    *detectedClasses = 0;
    for (std::size_t number = 0; number < faults.size(); ++number) *detectedClasses += root[number] && detected[number];
    return classes;
}

std::string faultName(const Graph& graph, const Fault& fault) {
    const Cell& cell = graph.cells[fault.cell];
    const Pin& pin = fault.output ? cell.outputs[fault.pin] : cell.inputs[fault.pin];
    return cell.name + " (" + graph.types[cell.type].name + ") " + pin.name + " stuck-at-" + std::to_string(fault.stuck);
}

std::string percent(long part, long whole) {
    char text[32];
    std::snprintf(text, sizeof text, "%.2f%%", whole ? 100.0 * part / whole : 0.0);
    return text;
}

struct Options {
    std::string graph;
    std::string report;
    std::string undetected;
    std::string check;
    int blocks = 1024;
    int shiftBlocks = 64;
    Word seed = 0x5a7a2013ULL;
    double minimum = 0.0;
    int samples = 20;
};

Options parseOptions(int argc, char** argv) {
    Options options;
    for (int index = 1; index < argc; ++index) {
        std::string option = argv[index];
        auto next = [&]() -> std::string {
            if (index + 1 >= argc) fail("option " + option + " needs a value");
            return argv[++index];
        };
        if (option == "--blocks") options.blocks = std::stoi(next());
        else if (option == "--shift-blocks") options.shiftBlocks = std::stoi(next());
        else if (option == "--seed") options.seed = std::stoull(next(), nullptr, 0);
        else if (option == "--min") options.minimum = std::stod(next());
        else if (option == "--report") options.report = next();
        else if (option == "--undetected") options.undetected = next();
        else if (option == "--check") options.check = next();
        else if (option == "--samples") options.samples = std::stoi(next());
        else if (option[0] != '-' && options.graph.empty()) options.graph = option;
        else fail("unknown option " + option);
    }
    if (options.graph.empty()) fail("no graph given");
    return options;
}

}  // namespace

int main(int argc, char** argv) {
    Options options = parseOptions(argc, argv);
    auto start = std::chrono::steady_clock::now();
    std::ostringstream report;
    auto say = [&](const std::string& text) {
        std::cout << "fault-coverage: " << text << std::endl;
        report << "fault-coverage: " << text << "\n";
    };

    Graph graph = readGraph(options.graph);
    say("graph " + options.graph + ": " + std::to_string(graph.cells.size()) + " cells, " +
        std::to_string(graph.netNames.size()) + " nets, " + std::to_string(graph.order.size()) +
        " combinational cells in " + std::to_string(graph.depth) + " levels, " + std::to_string(graph.chained.size()) +
        " chained scan flops");

    // Model
    say("model: random-pattern stuck-at simulation of the full-scan capture cycle, three-valued (0, 1, X), 64 patterns a word");
    say("model: chained scan flops are pseudo-primary inputs (Q) and outputs (next state, observed by the unload)");
    std::string held, shift = "none", clocks;
    for (const auto& [net, role] : graph.primaryInputs) {
        const std::string& name = graph.netNames[net];
        if (role == kConstZero || role == kConstOne) held += " " + name + " " + (role == kConstOne ? "1," : "0,");
        else if (role == kShiftPort) shift = name;
        else if (role == kClockPort) clocks += " " + name;
    }
    say("model: capture with" + held + " " + shift + " 0; clocks (X):" + clocks +
        "; other chip inputs random through their pads; chip outputs observed through their pads");
    say("model: X at flops on no chain, SRAM outputs, clock ports and undriven nets; SRAM inputs are not observed");
    say("model: a second pass with " + shift + " 1 simulates one shift cycle for the faults left, which stands for the chain flush");
    say("model: faults on every input and output pin of the listed cells, uncollapsed; out of the list as classes: spare cells "
        "and their ties, other tie cells, I/O pads, SRAM macro pins, clock pins and the clock tree, reset pins and the reset tree");

    // Fault list and the classes left out
    std::vector<Fault> faults;
    long excluded[kClassCount] = {0};
    for (int index = 0; index < static_cast<int>(graph.cells.size()); ++index) {
        const Cell& cell = graph.cells[index];
        const CellType& type = graph.types[cell.type];
        if (type.kind == kNone || type.name == "$assign") continue;
        for (int output = 0; output < 2; ++output) {
            const auto& pins = output ? cell.outputs : cell.inputs;
            for (int pin = 0; pin < static_cast<int>(pins.size()); ++pin) {
                int pinClass = cell.cellClass != kListed ? cell.cellClass : pins[pin].pinClass;
                if (pinClass >= 0 && pinClass != kListed) {
                    excluded[pinClass] += 2;
                    continue;
                }
                for (int stuck = 0; stuck < 2; ++stuck) {
                    Fault fault;
                    fault.cell = index;
                    fault.pin = pin;
                    fault.output = output;
                    fault.stuck = stuck;
                    faults.push_back(fault);
                }
            }
        }
    }
    const long total = static_cast<long>(faults.size());
    say("faults in the list: " + std::to_string(total));
    const char* const reasons[] = {
        "", "spare cells and their ties, untestable by construction (constant inputs, open outputs)",
        "tie cells outside the spares", "I/O pad cells", "clock pins, clock tree and clock gate (tested by the chain flush)",
        "reset pins and reset tree (tested by the chain flush and a reset test)", "SRAM macro pins (memory BIST)"};
    for (int number = kSpare; number < kClassCount; ++number) {
        say("left out: " + std::to_string(excluded[number]) + " faults on " + reasons[number]);
    }

    // Capture pass, then one shift cycle
    Simulator simulator(graph, options.seed);
    char seedText[32];
    std::snprintf(seedText, sizeof seedText, "0x%llx", static_cast<unsigned long long>(options.seed));
    say(std::string("patterns: seed ") + seedText + ", capture " + std::to_string(options.blocks) + " x 64 = " +
        std::to_string(options.blocks * 64L) + ", shift " + std::to_string(options.shiftBlocks) + " x 64 = " +
        std::to_string(options.shiftBlocks * 64L));
    std::vector<int> remaining(faults.size());
    for (std::size_t index = 0; index < remaining.size(); ++index) remaining[index] = static_cast<int>(index);
    long detectedIn[2] = {0, 0};
    int resetProblems = 0;
    for (int mode = kCapture; mode <= kShift; ++mode) {
        int blocks = mode == kCapture ? options.blocks : options.shiftBlocks;
        for (int block = 0; block < blocks && !remaining.empty(); ++block) {
            simulator.loadBlock(static_cast<Mode>(mode), block);
            if (block == 0) resetProblems += simulator.resetsNotHeld();
            std::size_t kept = 0;
            for (int index : remaining) {
                if (simulator.simulate(faults[index], static_cast<Mode>(mode), block)) ++detectedIn[mode];
                else remaining[kept++] = index;
            }
            remaining.resize(kept);
            int stride = mode == kCapture ? 128 : 16;
            if ((block + 1) % stride == 0 || block + 1 == blocks) {
                double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
                char text[160];
                std::snprintf(text, sizeof text, "%s block %d of %d: %ld detected, %zu left, %.1f s",
                              mode == kCapture ? "capture" : "shift", block + 1, blocks,
                              detectedIn[0] + detectedIn[1], remaining.size(), seconds);
                std::cout << "fault-coverage: " << text << std::endl;
            }
        }
    }
    say("reset: " + std::to_string(resetProblems) + " chained flops with a clear not held off by the test setup");

    // Classes of the faults left
    std::vector<int> reach = structuralReach(graph);
    enum Left { kSram, kNoChain, kOpen, kUnknownSite, kUnknownPoint, kHeld, kNotObserved, kLeftCount };
    long left[kLeftCount] = {0};
    std::vector<int> leftClass(faults.size(), -1);
    for (int index : remaining) {
        const Fault& fault = faults[index];
        int bits = siteReach(graph, reach, fault);
        int kind;
        if (!(bits & kObserved)) kind = bits & kMacroInput ? kSram : bits & kOffChain ? kNoChain : kOpen;
        else if (!fault.excited) kind = fault.siteUnknown ? kUnknownSite : kHeld;
        else kind = fault.unknownAtPoint ? kUnknownPoint : kNotObserved;
        ++left[kind];
        leftClass[index] = kind;
    }
    const long detected = detectedIn[0] + detectedIn[1];
    const long undetected = total - detected;
    say("detected: " + std::to_string(detected) + " (capture " + std::to_string(detectedIn[0]) + ", shift cycle " +
        std::to_string(detectedIn[1]) + ")");
    say("undetected: " + std::to_string(undetected));
    say("undetected, unobservable at an SRAM input: " + std::to_string(left[kSram]));
    say("undetected, behind an X source: " + std::to_string(left[kUnknownSite] + left[kUnknownPoint]) +
        " (site never set against the stuck value because of an X " + std::to_string(left[kUnknownSite]) +
        ", effect reached an observed point only as X " + std::to_string(left[kUnknownPoint]) + ")");
    say("undetected, other: " + std::to_string(left[kNoChain] + left[kOpen] + left[kHeld] + left[kNotObserved]) +
        " (reaching only flops on no chain " + std::to_string(left[kNoChain]) + ", no path to an observed point " +
        std::to_string(left[kOpen]) + ", held at the stuck value by ties or the test setup " + std::to_string(left[kHeld]) +
        ", set but never observed " + std::to_string(left[kNotObserved]) + ")");
    int detectedClasses = 0;
    int classes = collapsedCount(graph, faults, &detectedClasses);
    say("collapsed by simple equivalence: " + std::to_string(classes) + " classes, " + std::to_string(detectedClasses) +
        " detected (" + percent(detectedClasses, classes) + ")");
    const long spares = excluded[kSpare];
    say("coverage (random-pattern, capture and one shift cycle): " + std::to_string(detected) + " / " +
        std::to_string(total) + " = " + percent(detected, total));
    say("coverage (random-pattern, capture alone): " + std::to_string(detectedIn[0]) + " / " + std::to_string(total) +
        " = " + percent(detectedIn[0], total));
    say("coverage with the spares' pins counted as undetected: " + std::to_string(detected) + " / " +
        std::to_string(total + spares) + " = " + percent(detected, total + spares));
    say("the figures are a lower bound: no deterministic pattern generation tops up the random patterns");

    // First undetected faults
    const char* const leftNames[] = {"SRAM input", "flops on no chain", "no path to an observed point", "X at the site",
                                     "X at the observed point", "held at the stuck value", "set, not observed"};
    int listed = 0;
    for (int index : remaining) {
        if (listed++ >= 20) break;
        say("undetected: " + faultName(graph, faults[index]) + ", " + leftNames[leftClass[index]]);
    }
    if (!options.undetected.empty()) {
        std::ofstream output(options.undetected);
        output << "# Generated by scripts/fault_sim.cpp: undetected faults and their classes\n";
        for (int index : remaining) output << faultName(graph, faults[index]) << ", " << leftNames[leftClass[index]] << "\n";
    }

    // Detected faults to confirm by the scalar simulation: source values of the detecting pattern
    if (!options.check.empty()) {
        std::ofstream output(options.check);
        output << "# Generated by scripts/fault_sim.cpp: detections to confirm by scalar simulation\n";
        std::vector<int> candidates;
        for (std::size_t index = 0; index < faults.size(); ++index) {
            if (faults[index].detectedMode >= 0) candidates.push_back(static_cast<int>(index));
        }
        Random pick(options.seed + 1);
        int samples = std::min<int>(options.samples, static_cast<int>(candidates.size()));
        for (int sample = 0; sample < samples; ++sample) {
            int chosen = static_cast<int>(pick.next() % candidates.size());
            Fault fault = faults[candidates[chosen]];
            candidates[chosen] = candidates.back();
            candidates.pop_back();
            Mode mode = static_cast<Mode>(fault.detectedMode);
            simulator.loadBlock(mode, fault.detectedBlock);
            Value goodValue, faultyValue;
            Fault again = fault;
            if (!simulator.simulate(again, mode, fault.detectedBlock, &goodValue, &faultyValue)) {
                fail("check: " + faultName(graph, fault) + " not detected again in its own block");
            }
            int bit = again.detectedBit;
            auto show = [bit](const Value& value) {
                return (value.one >> bit) & 1 ? "1" : (value.zero >> bit) & 1 ? "0" : "x";
            };
            const Cell& cell = graph.cells[fault.cell];
            const Pin& pin = fault.output ? cell.outputs[fault.pin] : cell.inputs[fault.pin];
            std::string point = again.pointIsNet ? graph.netNames[again.point] : graph.cells[again.point].name;
            output << "fault " << cell.name << " " << pin.name << " " << fault.stuck << " "
                   << (mode == kCapture ? "capture" : "shift") << " " << point << " " << show(goodValue) << " "
                   << show(faultyValue) << "\n";
            for (const auto& entry : graph.primaryInputs) {
                output << "s " << graph.netNames[entry.first] << " " << show(simulator.good(entry.first)) << "\n";
            }
            for (int index : graph.chained) {
                for (const Pin& out : graph.cells[index].outputs) {
                    if (out.net >= 0) output << "s " << graph.netNames[out.net] << " " << show(simulator.good(out.net)) << "\n";
                }
            }
            for (int index : graph.chained) {
                output << "o " << graph.cells[index].name << " " << show(simulator.observed(index)) << "\n";
            }
            for (int net : graph.primaryOutputs) {
                output << "o " << graph.netNames[net] << " " << show(simulator.good(net)) << "\n";
            }
        }
        say("check: " + std::to_string(samples) + " detections written to " + options.check);
    }

    double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
    char text[64];
    std::snprintf(text, sizeof text, "run time %.1f s", seconds);
    say(text);
    if (!options.report.empty()) {
        std::ofstream output(options.report);
        output << "# Generated by scripts/fault_sim.cpp\n" << report.str();
    }

    // Verdict
    if (resetProblems > 0) fail("the reset of " + std::to_string(resetProblems) + " chained flops is not held off in capture");
    double coverage = total ? 100.0 * detected / total : 0.0;
    if (coverage < options.minimum) {
        char verdict[96];
        std::snprintf(verdict, sizeof verdict, "coverage %.2f%% below the bound of %.2f%%", coverage, options.minimum);
        fail(verdict);
    }
    std::printf("fault-coverage: coverage %.2f%% meets the bound of %.2f%%\n", coverage, options.minimum);
    return 0;
}
