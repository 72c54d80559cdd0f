#include <algorithm>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>
#include <vector>

namespace {

constexpr int kLanes = 8;
constexpr int kBanks = 20;
constexpr int kClasses = 4;
constexpr int kBanksPerClass = 5;
constexpr int kSamplesPerFrame = 64;
constexpr int kSamplesPerLane = 8;
constexpr int kKilocycle = 1000;
constexpr int kMaxLaneCrossings = 32;
constexpr int kMaxTimers = 24;
constexpr int kMaxColumns = 16;
constexpr int kLatencyBins = 4096;

// bank of (from, to, threshold), -1 where the threshold is not crossed
int bank_table[4][4][3];

void build_bank_table()
{
    std::memset(bank_table, -1, sizeof(bank_table));
    int bank = 0;
    for (int from = 0; from < 4; ++from) {
        for (int to = 0; to < 4; ++to) {
            if (from == to)
                continue;
            int low = std::min(from, to);
            int high = std::max(from, to);
            for (int threshold = low; threshold < high; ++threshold)
                bank_table[from][to][threshold] = bank++;
        }
    }
}

struct Random {
    uint64_t state[4];

    static uint64_t splitmix(uint64_t &x)
    {
        uint64_t z = (x += 0x9e3779b97f4a7c15ULL);
        z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ULL;
        z = (z ^ (z >> 27)) * 0x94d049bb133111ebULL;
        return z ^ (z >> 31);
    }

    explicit Random(uint64_t seed)
    {
        for (auto &word : state)
            word = splitmix(seed);
    }

    static uint64_t rotl(uint64_t x, int k) { return (x << k) | (x >> (64 - k)); }

    uint64_t next()
    {
        uint64_t result = rotl(state[1] * 5, 7) * 9;
        uint64_t t = state[1] << 17;
        state[2] ^= state[0];
        state[3] ^= state[1];
        state[1] ^= state[2];
        state[0] ^= state[3];
        state[2] ^= t;
        state[3] = rotl(state[3], 45);
        return result;
    }

    double uniform() { return (next() >> 11) * 0x1.0p-53; }
};

struct Crossing {
    int candidate;
    int bank;
};

struct LaneFrame {
    int count = 0;
    Crossing crossing[kMaxLaneCrossings];
};

// random pam4 symbols with linear edges, sampled at 64 samples per frame
class Traffic {
public:
    Traffic(Random &random, double ui, double rise) : random_(random), ui_(ui), rise_(rise * ui)
    {
        phase_ = random_.uniform() * ui_;
        symbol_ = static_cast<int>(random_.next() >> 62);
    }

    double phase() const { return phase_; }

    // frames must be taken in order, because crossings past a frame end are held for the next
    void frame(int64_t n, LaneFrame (&lanes)[kLanes])
    {
        for (int lane = 0; lane < kLanes; ++lane) {
            lanes[lane] = next_[lane];
            next_[lane].count = 0;
        }

        double frame_end = static_cast<double>(n + 1) * kSamplesPerFrame;
        while (true) {
            double edge = phase_ + static_cast<double>(edge_index_) * ui_;
            if (edge - rise_ / 2 >= frame_end)
                break;
            ++edge_index_;

            int from = symbol_;
            int to = static_cast<int>(random_.next() >> 62);
            symbol_ = to;
            if (from == to)
                continue;

            int low = std::min(from, to);
            int high = std::max(from, to);
            for (int threshold = low; threshold < high; ++threshold) {
                double fraction = (threshold + 0.5 - from) / (to - from);
                double time = edge - rise_ / 2 + rise_ * fraction;
                int64_t sample = static_cast<int64_t>(std::ceil(time));
                int64_t crossing_frame = sample / kSamplesPerFrame;
                int in_frame = static_cast<int>(sample - crossing_frame * kSamplesPerFrame);
                int lane = in_frame / kSamplesPerLane;
                int interval = in_frame % kSamplesPerLane;

                LaneFrame *target;
                if (crossing_frame == n)
                    target = &lanes[lane];
                else if (crossing_frame == n + 1)
                    target = &next_[lane];
                else {
                    std::fprintf(stderr, "error: crossing at sample %lld outside frames %lld and %lld\n",
                                 static_cast<long long>(sample), static_cast<long long>(n),
                                 static_cast<long long>(n + 1));
                    std::exit(2);
                }
                if (target->count == kMaxLaneCrossings) {
                    std::fprintf(stderr, "error: more than %d crossings in one lane window\n", kMaxLaneCrossings);
                    std::exit(2);
                }
                target->crossing[target->count++] = {3 * interval + threshold, bank_table[from][to][threshold]};
            }
        }

        for (auto &lane : lanes) {
            std::sort(lane.crossing, lane.crossing + lane.count,
                      [](const Crossing &x, const Crossing &y) { return x.candidate < y.candidate; });
        }
    }

private:
    Random &random_;
    double ui_;
    double rise_;
    double phase_;
    int symbol_;
    int64_t edge_index_ = 1;
    LaneFrame next_[kLanes];
};

// per-bank ready list of written records, oldest first
struct Record {
    int64_t written;
    int column;
};

struct ReadyList {
    Record entry[64];
    int head = 0;
    int size = 0;

    void push(Record record) { entry[(head + size++) & 63] = record; }
    Record pop()
    {
        Record record = entry[head];
        head = (head + 1) & 63;
        --size;
        return record;
    }
    const Record &oldest() const { return entry[head]; }
};

struct Request {
    bool valid = false;
    bool more = false;
    bool many = false;
    int age = 0;
};

struct Payload {
    bool valid = false;
    int bank = 0;
    int64_t written = 0;
};

enum class Allocation { shared, rotating, emptiest };

struct Options {
    uint64_t seed = 1;
    double crossings = 1e8;
    double rate = 14.1;
    double rise = 0.3;
    int timers = 6;
    int slots = 48;
    int columns = 16;
    Allocation allocation = Allocation::emptiest;
    int entry_cycle = 10;
    int arbiter_stages = 2;
    bool discount = true;
    bool fill_first = true;
    bool request_staged = true;
    int fill_threshold[3] = {30, 36, 42};
};

const char *allocation_name(Allocation allocation)
{
    switch (allocation) {
    case Allocation::shared:
        return "shared";
    case Allocation::rotating:
        return "rotating";
    default:
        return "emptiest";
    }
}

void usage()
{
    std::fprintf(stderr,
                 "usage: binpath_model [--seed N] [--crossings N] [--rate GBD] [--rise UI] [--timers N]\n"
                 "                     [--slots N] [--columns N] [--allocation shared|rotating|emptiest]\n"
                 "                     [--entry-cycle 9|10] [--arbiter-stages 1|2] [--no-discount]\n"
                 "                     [--request-written] [--age-only] [--fill-thresholds A,B,C]\n");
    std::exit(2);
}

Options parse(int argc, char **argv)
{
    Options options;
    for (int i = 1; i < argc; ++i) {
        std::string name = argv[i];
        auto value = [&]() -> const char * {
            if (i + 1 >= argc)
                usage();
            return argv[++i];
        };
        if (name == "--seed")
            options.seed = std::strtoull(value(), nullptr, 0);
        else if (name == "--crossings")
            options.crossings = std::atof(value());
        else if (name == "--rate")
            options.rate = std::atof(value());
        else if (name == "--rise")
            options.rise = std::atof(value());
        else if (name == "--timers")
            options.timers = std::atoi(value());
        else if (name == "--slots")
            options.slots = std::atoi(value());
        else if (name == "--columns")
            options.columns = std::atoi(value());
        else if (name == "--allocation") {
            std::string kind = value();
            if (kind == "shared")
                options.allocation = Allocation::shared;
            else if (kind == "rotating")
                options.allocation = Allocation::rotating;
            else if (kind == "emptiest")
                options.allocation = Allocation::emptiest;
            else
                usage();
        } else if (name == "--entry-cycle")
            options.entry_cycle = std::atoi(value());
        else if (name == "--arbiter-stages")
            options.arbiter_stages = std::atoi(value());
        else if (name == "--no-discount")
            options.discount = false;
        else if (name == "--request-written")
            options.request_staged = false;
        else if (name == "--age-only")
            options.fill_first = false;
        else if (name == "--fill-thresholds") {
            int *threshold = options.fill_threshold;
            if (std::sscanf(value(), "%d,%d,%d", &threshold[0], &threshold[1], &threshold[2]) != 3)
                usage();
        }
        else
            usage();
    }
    bool columns_fit = options.allocation == Allocation::shared ||
                       (options.columns >= 1 && options.columns <= kMaxColumns && options.slots % options.columns == 0);
    if (options.rate <= 1.0 || options.rate > 16.0 || options.rise < 0.0 || options.rise >= 1.0 ||
        options.timers < 1 || options.timers > kMaxTimers || options.slots < 1 || options.slots > 64 ||
        options.crossings < 1 || !columns_fit || (options.entry_cycle != 9 && options.entry_cycle != 10) ||
        (options.arbiter_stages != 1 && options.arbiter_stages != 2) || options.fill_threshold[0] < 1 ||
        options.fill_threshold[1] < options.fill_threshold[0] || options.fill_threshold[2] < options.fill_threshold[1])
        usage();
    return options;
}

struct Spread {
    uint64_t minimum = UINT64_MAX;
    uint64_t maximum = 0;
    uint64_t sum = 0;
    uint64_t count = 0;

    void add(uint64_t value)
    {
        minimum = std::min(minimum, value);
        maximum = std::max(maximum, value);
        sum += value;
        ++count;
    }
    double mean() const { return count ? static_cast<double>(sum) / count : 0.0; }
};

struct Lane {
    ReadyList ready[kBanks];
    int occupancy = 0;
    int column_used[kMaxColumns] = {};
    int released[kMaxColumns] = {};
    int ranked_used[kMaxColumns] = {};
    int settled_used[kMaxColumns] = {};
    int staged = 0;
    int staged_bank[kMaxTimers];
};

} // namespace

int main(int argc, char **argv)
{
    Options options = parse(argc, argv);
    build_bank_table();

    Random random(options.seed);
    double ui = kSamplesPerFrame / options.rate;
    Traffic traffic(random, ui, options.rise);
    bool columned = options.allocation != Allocation::shared;
    int columns = columned ? options.columns : 1;
    int column_slots = options.slots / columns;

    std::printf("seed %llu\n", static_cast<unsigned long long>(options.seed));
    std::printf("symbol_rate_gbd %.3f\n", options.rate);
    std::printf("ui_samples %.6f\n", ui);
    std::printf("start_phase_samples %.6f\n", traffic.phase());
    std::printf("edge_rise_ui %.3f\n", options.rise);
    std::printf("timers_per_lane %d\n", options.timers);
    std::printf("queue_slots %d\n", options.slots);
    if (columned)
        std::printf("allocation %s, %d columns of %d\n", allocation_name(options.allocation), columns, column_slots);
    else
        std::printf("allocation shared\n");
    std::printf("entry_cycle %d\n", options.entry_cycle);
    std::printf("arbiter_stages %d\n", options.arbiter_stages);
    std::printf("grant_discount %s\n", options.discount ? "on" : "off");
    std::printf("request_counts_staged %s\n", options.request_staged ? "on" : "off");
    if (options.fill_first)
        std::printf("arbitration fill_then_age, fill thresholds %d %d %d\n", options.fill_threshold[0],
                    options.fill_threshold[1], options.fill_threshold[2]);
    else
        std::printf("arbitration age_only\n");

    // lane queues, request registers and grant registers
    // request[0] is the register loaded at the end of the last cycle, request[1] the one before;
    // grant[0] was chosen in the last cycle and pops now, grant[1] the cycle before
    static Lane lane_state[kLanes];
    Request request[2][kLanes][kBanks];
    int fill[2][kLanes] = {};
    int grant[2][kLanes][kClasses];
    Payload payload[kLanes][kClasses];
    int bank_backlog[kBanks] = {};
    for (auto &history : grant)
        for (auto &lane : history)
            std::fill(lane, lane + kClasses, -1);

    // statistics
    uint64_t crossings = 0;
    uint64_t timer_overflow = 0;
    uint64_t entered = 0;
    uint64_t lost = 0;
    uint64_t lost_column = 0;
    uint64_t lost_per_lane[kLanes] = {};
    uint64_t loss_events = 0;
    int64_t first_loss_cycle = -1;
    uint64_t binned = 0;
    uint64_t empty_grants = 0;
    uint64_t double_bank_updates = 0;
    uint64_t idle_on_conflict = 0;
    uint64_t bank_cycles_over_ten = 0;
    std::vector<uint64_t> occupancy_histogram(options.slots + kMaxTimers + 1, 0);
    std::vector<uint64_t> full_columns_histogram(kMaxColumns + 1, 0);
    std::vector<uint64_t> latency_histogram(kLatencyBins, 0);
    uint64_t latency_sum = 0;
    int64_t latency_max = 0;
    Spread crossings_per_kcycle;
    Spread binned_per_kcycle;
    uint64_t kcycle_crossings = 0;
    uint64_t kcycle_binned = 0;

    uint64_t target = static_cast<uint64_t>(options.crossings);
    bool traffic_on = true;
    int64_t traffic_cycles = 0;
    int64_t cycle = 0;

    for (;; ++cycle) {
        // bank update from last cycle's payload
        bool bank_updated[kBanks] = {};
        for (int lane = 0; lane < kLanes; ++lane) {
            for (int port = 0; port < kClasses; ++port) {
                Payload &word = payload[lane][port];
                if (!word.valid)
                    continue;
                if (bank_updated[word.bank])
                    ++double_bank_updates;
                bank_updated[word.bank] = true;
                int64_t latency = cycle - word.written;
                latency_sum += latency;
                latency_max = std::max(latency_max, latency);
                ++latency_histogram[std::min<int64_t>(latency, kLatencyBins - 1)];
                ++binned;
                ++kcycle_binned;
            }
        }

        // pop on the grant chosen last cycle, payload registered
        // a popped slot is released at the end of the cycle and serves writes from the next cycle
        // (the shared queue is one column that takes any number of records a cycle)
        for (int lane = 0; lane < kLanes; ++lane) {
            Lane &queue = lane_state[lane];
            for (int port = 0; port < kClasses; ++port) {
                Payload &word = payload[lane][port];
                word.valid = false;
                if (grant[0][lane][port] < 0)
                    continue;
                int bank = port * kBanksPerClass + grant[0][lane][port];
                ReadyList &list = queue.ready[bank];
                if (list.size == 0) {
                    ++empty_grants;
                    continue;
                }
                Record record = list.pop();
                word.valid = true;
                word.bank = bank;
                word.written = record.written;
                ++queue.released[record.column];
                --queue.occupancy;
                --bank_backlog[bank];
            }
        }

        // arbitration
        // one stage grants on the requests of the last register, discounting the grant that pops now;
        // two stages grant on the register before, discounting the last two grants
        const Request (&seen)[kLanes][kBanks] = request[options.arbiter_stages - 1];
        const int (&seen_fill)[kLanes] = fill[options.arbiter_stages - 1];
        int next_grant[kLanes][kClasses];
        for (auto &lane : next_grant)
            std::fill(lane, lane + kClasses, -1);
        int start_bank = static_cast<int>(cycle % kBanksPerClass);
        int first_lane = static_cast<int>(cycle % kLanes);
        for (int port = 0; port < kClasses; ++port) {
            bool port_free[kLanes];
            std::fill(port_free, port_free + kLanes, true);
            for (int step = 0; step < kBanksPerClass; ++step) {
                int offset = (start_bank + step) % kBanksPerClass;
                int bank = port * kBanksPerClass + offset;
                int best_lane = -1;
                int best_priority = -1;
                bool requested = false;
                for (int turn = 0; turn < kLanes; ++turn) {
                    int lane = (first_lane + turn) % kLanes;
                    const Request &wanted = seen[lane][bank];
                    if (!wanted.valid)
                        continue;
                    int age = wanted.age;

                    // grants not yet seen in the request take its first records, and the next one ranks as age 0
                    if (options.discount) {
                        int outstanding = 0;
                        for (int history = 0; history < options.arbiter_stages; ++history)
                            outstanding += grant[history][lane][port] == offset;
                        if (outstanding == 1 && !wanted.more)
                            continue;
                        if (outstanding == 2 && !wanted.many)
                            continue;
                        if (outstanding > 0)
                            age = 0;
                    }
                    requested = true;
                    if (!port_free[lane])
                        continue;

                    int priority = options.fill_first ? seen_fill[lane] * 4 + age : age;
                    if (priority > best_priority) {
                        best_priority = priority;
                        best_lane = lane;
                    }
                }
                if (best_lane >= 0) {
                    next_grant[best_lane][port] = offset;
                    port_free[best_lane] = false;
                } else if (requested) {
                    ++idle_on_conflict;
                }
            }
        }
        std::memcpy(grant[1], grant[0], sizeof(grant[0]));
        std::memcpy(grant[0], next_grant, sizeof(next_grant));

        // records of this frame, written now at entry cycle 9 or staged for the next cycle at entry cycle 10
        LaneFrame frame[kLanes];
        if (traffic_on)
            traffic.frame(cycle, frame);
        int start_column = static_cast<int>(cycle % columns);
        for (int lane = 0; lane < kLanes; ++lane) {
            Lane &queue = lane_state[lane];
            int presented = 0;
            int presented_bank[kMaxTimers];
            if (traffic_on) {
                crossings += frame[lane].count;
                kcycle_crossings += frame[lane].count;
                presented = std::min(frame[lane].count, options.timers);
                timer_overflow += frame[lane].count - presented;
                entered += presented;
                for (int record = 0; record < presented; ++record)
                    presented_bank[record] = frame[lane].crossing[record].bank;
            }

            int writing = presented;
            int *writing_bank = presented_bank;
            if (options.entry_cycle == 10) {
                writing = queue.staged;
                writing_bank = queue.staged_bank;
            }

            // the k-th record takes the k-th open column in this cycle's order, at most one per column
            int order[kMaxColumns];
            int open = 0;
            int free_slots = 0;
            for (int column = 0; column < columns; ++column)
                free_slots += column_slots - queue.column_used[column];
            if (options.allocation == Allocation::shared) {
                open = free_slots;
            } else {
                // the emptiest rule ranks columns by their free slots at the start of the last cycle, when the
                // ranking was registered, and breaks ties by column number; the rotating rule turns its start
                // every cycle
                int start = options.allocation == Allocation::rotating ? start_column : 0;
                for (int step = 0; step < columns; ++step) {
                    int column = (start + step) % columns;
                    if (queue.column_used[column] < column_slots)
                        order[open++] = column;
                }
                if (options.allocation == Allocation::emptiest) {
                    std::stable_sort(order, order + open, [&](int x, int y) {
                        return queue.ranked_used[x] < queue.ranked_used[y];
                    });
                }
            }
            if (writing > open) {
                ++loss_events;
                if (first_loss_cycle < 0)
                    first_loss_cycle = cycle;
            }
            for (int record = 0; record < writing; ++record) {
                if (record >= open) {
                    ++lost;
                    ++lost_per_lane[lane];
                    lost_column += record < free_slots;
                    continue;
                }
                int column = columned ? order[record] : 0;
                int bank = writing_bank[record];
                queue.ready[bank].push({cycle, column});
                ++queue.column_used[column];
                ++queue.occupancy;
                ++bank_backlog[bank];
            }
            for (int column = 0; column < columns; ++column) {
                queue.ranked_used[column] = queue.settled_used[column];
                queue.column_used[column] -= queue.released[column];
                queue.released[column] = 0;
                queue.settled_used[column] = queue.column_used[column];
            }

            queue.staged = 0;
            if (options.entry_cycle == 10) {
                queue.staged = presented;
                std::copy(presented_bank, presented_bank + presented, queue.staged_bank);
            }
        }

        // request registers after this cycle's pops and writes
        // staged records count in the fill class, and in the requests unless they count written records only
        std::memcpy(request[1], request[0], sizeof(request[0]));
        std::memcpy(fill[1], fill[0], sizeof(fill[0]));
        for (int lane = 0; lane < kLanes; ++lane) {
            Lane &queue = lane_state[lane];
            int held = queue.occupancy + queue.staged;
            fill[0][lane] = 0;
            for (int threshold : options.fill_threshold)
                fill[0][lane] += held >= threshold;
            int staged_in_bank[kBanks] = {};
            if (options.request_staged) {
                for (int record = 0; record < queue.staged; ++record)
                    ++staged_in_bank[queue.staged_bank[record]];
            }
            for (int bank = 0; bank < kBanks; ++bank) {
                const ReadyList &list = queue.ready[bank];
                Request &out = request[0][lane][bank];
                int size = list.size + staged_in_bank[bank];
                out.valid = size > 0;
                out.more = size > 1;
                out.many = size > 2;
                out.age = list.size > 0 ? static_cast<int>(std::min<int64_t>(3, (cycle - list.oldest().written) / 4)) : 0;
            }
        }

        // occupancy and throughput
        bool pipeline_busy = false;
        for (int lane = 0; lane < kLanes; ++lane) {
            const Lane &queue = lane_state[lane];
            if (traffic_on) {
                ++occupancy_histogram[queue.occupancy + queue.staged];
                if (columned) {
                    int full = 0;
                    for (int column = 0; column < columns; ++column)
                        full += queue.column_used[column] == column_slots;
                    ++full_columns_histogram[full];
                }
            }
            pipeline_busy |= queue.occupancy > 0 || queue.staged > 0;
            for (int port = 0; port < kClasses; ++port)
                pipeline_busy |= grant[0][lane][port] >= 0 || grant[1][lane][port] >= 0 || payload[lane][port].valid;
        }
        if (traffic_on) {
            for (int bank = 0; bank < kBanks; ++bank)
                bank_cycles_over_ten += bank_backlog[bank] > 10;
            if ((cycle + 1) % kKilocycle == 0) {
                if (cycle + 1 > kKilocycle) {
                    crossings_per_kcycle.add(kcycle_crossings);
                    binned_per_kcycle.add(kcycle_binned);
                }
                kcycle_crossings = 0;
                kcycle_binned = 0;
                if (crossings >= target) {
                    traffic_on = false;
                    traffic_cycles = cycle + 1;
                }
            }
        } else if (!pipeline_busy) {
            break;
        }
    }

    // figures
    // occupancy counts written and staged records, as the fill class does
    uint64_t lane_cycles = static_cast<uint64_t>(traffic_cycles) * kLanes;
    double occupancy_sum = 0.0;
    int occupancy_max = 0;
    uint64_t above_24 = 0;
    uint64_t above_32 = 0;
    uint64_t above_40 = 0;
    uint64_t above_44 = 0;
    for (int level = 0; level < static_cast<int>(occupancy_histogram.size()); ++level) {
        uint64_t count = occupancy_histogram[level];
        occupancy_sum += static_cast<double>(level) * count;
        if (count)
            occupancy_max = level;
        above_24 += level > 24 ? count : 0;
        above_32 += level > 32 ? count : 0;
        above_40 += level > 40 ? count : 0;
        above_44 += level > 44 ? count : 0;
    }
    uint64_t latency_above_8 = 0;
    uint64_t latency_above_16 = 0;
    uint64_t latency_above_32 = 0;
    for (int latency = 0; latency < kLatencyBins; ++latency) {
        latency_above_8 += latency > 8 ? latency_histogram[latency] : 0;
        latency_above_16 += latency > 16 ? latency_histogram[latency] : 0;
        latency_above_32 += latency > 32 ? latency_histogram[latency] : 0;
    }
    auto fraction = [](uint64_t part, uint64_t whole) { return whole ? static_cast<double>(part) / whole : 0.0; };

    std::printf("traffic_cycles %lld\n", static_cast<long long>(traffic_cycles));
    std::printf("drain_cycles %lld\n", static_cast<long long>(cycle + 1 - traffic_cycles));
    std::printf("crossings %llu\n", static_cast<unsigned long long>(crossings));
    std::printf("crossings_per_cycle %.4f\n", static_cast<double>(crossings) / traffic_cycles);
    std::printf("timer_overflow %llu\n", static_cast<unsigned long long>(timer_overflow));
    std::printf("records_entered %llu\n", static_cast<unsigned long long>(entered));
    std::printf("records_lost_queue_full %llu\n", static_cast<unsigned long long>(lost));
    std::printf("records_lost_with_free_slots %llu\n", static_cast<unsigned long long>(lost_column));
    std::printf("records_lost_per_lane");
    for (auto count : lost_per_lane)
        std::printf(" %llu", static_cast<unsigned long long>(count));
    std::printf("\n");
    std::printf("loss_events %llu lane-cycles, first in cycle %lld\n", static_cast<unsigned long long>(loss_events),
                static_cast<long long>(first_loss_cycle));
    std::printf("records_binned %llu\n", static_cast<unsigned long long>(binned));
    std::printf("crossings_per_kcycle min %llu mean %.1f max %llu over %llu kcycles\n",
                static_cast<unsigned long long>(crossings_per_kcycle.minimum), crossings_per_kcycle.mean(),
                static_cast<unsigned long long>(crossings_per_kcycle.maximum),
                static_cast<unsigned long long>(crossings_per_kcycle.count));
    std::printf("binned_per_kcycle min %llu mean %.1f max %llu over %llu kcycles\n",
                static_cast<unsigned long long>(binned_per_kcycle.minimum), binned_per_kcycle.mean(),
                static_cast<unsigned long long>(binned_per_kcycle.maximum),
                static_cast<unsigned long long>(binned_per_kcycle.count));
    std::printf("queue_occupancy_max %d\n", occupancy_max);
    std::printf("queue_occupancy_mean %.3f\n", occupancy_sum / lane_cycles);
    std::printf("queue_occupancy_above_24 %llu lane-cycles, fraction %.3e\n",
                static_cast<unsigned long long>(above_24), fraction(above_24, lane_cycles));
    std::printf("queue_occupancy_above_32 %llu lane-cycles, fraction %.3e\n",
                static_cast<unsigned long long>(above_32), fraction(above_32, lane_cycles));
    std::printf("queue_occupancy_above_40 %llu lane-cycles, fraction %.3e\n",
                static_cast<unsigned long long>(above_40), fraction(above_40, lane_cycles));
    std::printf("queue_occupancy_above_44 %llu lane-cycles, fraction %.3e\n",
                static_cast<unsigned long long>(above_44), fraction(above_44, lane_cycles));
    if (columned) {
        std::printf("full_columns_lane_cycles");
        for (int full = 0; full <= columns; ++full)
            std::printf(" %llu", static_cast<unsigned long long>(full_columns_histogram[full]));
        std::printf("\n");
    }
    std::printf("bank_backlog_above_10 fraction %.4f\n",
                fraction(bank_cycles_over_ten, static_cast<uint64_t>(traffic_cycles) * kBanks));
    std::printf("bank_utilization %.4f\n", fraction(binned, static_cast<uint64_t>(cycle + 1) * kBanks));
    std::printf("bank_idle_on_port_conflict %llu bank-cycles, fraction %.3e\n",
                static_cast<unsigned long long>(idle_on_conflict),
                fraction(idle_on_conflict, static_cast<uint64_t>(cycle + 1) * kBanks));
    std::printf("latency_write_to_update_mean %.3f cycles\n", fraction(latency_sum, binned));
    std::printf("latency_write_to_update_max %lld cycles\n", static_cast<long long>(latency_max));
    std::printf("latency_above_8 fraction %.3e\n", fraction(latency_above_8, binned));
    std::printf("latency_above_16 fraction %.3e\n", fraction(latency_above_16, binned));
    std::printf("latency_above_32 fraction %.3e\n", fraction(latency_above_32, binned));
    std::printf("grants_on_empty_list %llu\n", static_cast<unsigned long long>(empty_grants));
    std::printf("bank_double_updates %llu\n", static_cast<unsigned long long>(double_bank_updates));

    // consistency of the model itself
    bool balanced = entered + timer_overflow == crossings && binned + lost == entered;
    // a staged record that is requested and then discarded leaves one grant without a record
    uint64_t empty_grants_allowed = options.request_staged ? lost : 0;
    bool exact = !options.discount || empty_grants <= empty_grants_allowed;
    bool ok = balanced && exact && double_bank_updates == 0;
    std::printf("check record_balance %s\n", balanced ? "pass" : "FAIL");
    if (options.discount)
        std::printf("check no_grant_without_record %s\n", exact ? "pass" : "FAIL");
    std::printf("check one_update_per_bank_cycle %s\n", double_bank_updates == 0 ? "pass" : "FAIL");
    return ok ? 0 : 1;
}
