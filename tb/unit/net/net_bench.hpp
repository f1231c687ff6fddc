// Clocked harness around net_subsystem

#pragma once

#include <cstdarg>
#include <cstdio>
#include <deque>
#include <functional>
#include <map>
#include <memory>
#include <optional>
#include <set>
#include <vector>

#include "Vnet_subsystem.h"
#include "net_host.hpp"
#include "phy_model.hpp"
#include "verilated.h"

struct Clock {
    const char *name;
    uint64_t    half_ps;
    uint64_t    next_ps;
    bool        level = false;
    bool        running = true;
    uint64_t    cycles = 0;
};

struct Symbol {
    bool     valid;
    bool     error;
    uint8_t  data;
    uint64_t stop_ps;
};

struct Access {
    bool     write;
    uint32_t address;
    uint32_t data;
    uint64_t time_ps;
};

struct Fetch {
    uint32_t address;
    int      count;
    int      half;
    int      status;
    uint64_t start_cycle;
};

// Word of the capture buffer that the fetch stub gives for an address
inline uint32_t capture_word(uint32_t address) {
    address &= 0xFFFFFF;
    return 0x5A000000u ^ (address * 0x9E3779B1u) ^ (address << 4);
}

// Bytes of a measurement record, format version 2, and the 32-bit words the reader sends
constexpr int RECORD_BYTES = 36;
constexpr int RECORD_WORDS = RECORD_BYTES / 4;

// Record reader beside one estimator: after the read strobe (clock 0) word k, highest first, is on the
// reader's word in clock k + 2, and a read must not start again before clock 10. Between reads the
// model drives a pattern of its own, so a queue that takes a word in the wrong clock sees it.
struct ReaderModel {
    Bytes held = Bytes(RECORD_BYTES, 0);
    Bytes held_before = Bytes(RECORD_BYTES, 0);
    Bytes seen;
    bool  reading = false;
    int   clock = 0;
    int   reads = 0;
    std::vector<uint64_t> strobe_cycles;
    std::vector<uint64_t> last_word_cycles;
};

struct SendOptions {
    int      error_at = -1;
    int      cut_after = -1;
    int      stop_after = -1;
    uint64_t stop_ps = 0;
    int      gap = 12;
    int      preamble = 7;
};

class Bench {
  public:
    std::unique_ptr<VerilatedContext> context;
    std::unique_ptr<Vnet_subsystem>   dut;
    uint64_t now_ps = 0;
    int      failures = 0;
    bool     verbose = false;

    Clock sys{"sys", 4000, 0};
    Clock rx{"rx", 4001, 1234};
    Clock corr{"corr", 6110, 777};
    Clock sdram{"sdram", 5000, 333};

    // RGMII receive side
    std::deque<Symbol> rx_symbols;
    uint64_t           rx_resume_ps = 0;

    // RGMII transmit side
    std::deque<Frame> tx_frames;
    Bytes             tx_current;
    bool              tx_active = false;
    int               tx_idle = 1000;
    int               tx_min_gap = 1000;
    bool              tx_error_seen = false;

    // Resets released on the next edge of their own clock
    bool release_sys = false, release_rx = false, release_corr = false, release_sdram = false;

    // Correlator register slave
    std::map<uint32_t, uint32_t> corr_registers;
    std::set<uint32_t>           corr_refused;
    std::vector<Access>          corr_log;
    int  corr_latency = 2;
    bool corr_hang = false;
    bool corr_busy = false;
    int  corr_countdown = 0;
    bool corr_ready_high = false;

    // SDRAM register slave answers bad address when out of reset
    std::vector<Access> sdram_log;
    bool sdram_ready_high = false;

    // Records waiting for the next sys edge, and record data changed without a strobe
    std::vector<std::pair<int, Bytes>> pending_records;
    std::vector<std::pair<int, Bytes>> pending_data;

    // Front-end SPI pins, one sample of {chip selects, MOSI, clock} per sys clock while watched
    bool                 spi_watch = false;
    std::vector<uint8_t> spi_samples;

    // One record reader per estimator, and a spoiled reader that sends only eight words
    ReaderModel readers[4];
    bool        reader_drops_last_word = false;

    // Fetch side of the capture read-out: a two-half buffer filled at the end of each fetch
    std::vector<uint32_t>             readout_buffer = std::vector<uint32_t>(512, 0);
    std::vector<Fetch>                fetch_log;
    std::function<int(uint32_t, int)> fetch_status = [](uint32_t, int) { return 0; };
    std::function<uint32_t(uint32_t)> fetch_word = capture_word;
    int      fetch_latency = 300;
    bool     fetch_stray_done = false;
    bool     fetch_busy = false;
    int      fetch_countdown = 0;
    Fetch    fetch_current{};
    uint32_t buffer_address_held = 0;

    // PHY on the management pins
    PhyModel phy;
    bool     mdc_last = false;
    uint64_t mdc_last_edge_ps = 0;
    uint64_t mdc_min_half_ps = ~0ull;
    uint64_t phy_reset_release_cycle = 0;
    bool     phy_reset_seen_low = false;

    Bench() {
        context = std::make_unique<VerilatedContext>();
        dut = std::make_unique<Vnet_subsystem>(context.get());
        dut->rst_sys = 1;
        dut->rst_rx = 1;
        dut->rst_corr = 1;
        dut->rst_sdram = 1;
        dut->status_word = 0x0000000B;
        dut->restart_count = 0x1234;
        dut->fault_cause = 5;
        dut->edge_count = 134;
        dut->phy_mdio_in = 1;
        dut->readout_fetch_done = 0;
        dut->readout_fetch_status = 0;
        dut->readout_buffer_data = 0;
        dut->eval();
    }

    ~Bench() { dut->final(); }

    void fail(const char *format, ...) {
        va_list arguments;
        va_start(arguments, format);
        printf("  FAIL at %.3f us: ", now_ps / 1e6);
        vprintf(format, arguments);
        printf("\n");
        va_end(arguments);
        failures++;
    }

    bool check(bool condition, const char *format, ...) {
        if (condition)
            return true;
        va_list arguments;
        va_start(arguments, format);
        printf("  FAIL at %.3f us: ", now_ps / 1e6);
        vprintf(format, arguments);
        printf("\n");
        va_end(arguments);
        failures++;
        return false;
    }

    // Advance to the next clock edge and serve every domain that rose
    void step() {
        Clock *clocks[] = {&sys, &rx, &corr, &sdram};
        if (!rx.running && rx_resume_ps && now_ps >= rx_resume_ps) {
            rx.running = true;
            rx.next_ps = now_ps + rx.half_ps;
            rx_resume_ps = 0;
        }
        uint64_t next = ~0ull;
        for (Clock *clock : clocks)
            if (clock->running && clock->next_ps < next)
                next = clock->next_ps;
        if (rx_resume_ps && rx_resume_ps < next)
            next = rx_resume_ps;
        now_ps = next;
        context->time(now_ps);

        bool rose[4] = {false, false, false, false};
        for (int index = 0; index < 4; index++) {
            Clock *clock = clocks[index];
            if (clock->running && clock->next_ps == now_ps) {
                clock->level = !clock->level;
                clock->next_ps += clock->half_ps;
                rose[index] = clock->level;
                if (clock->level)
                    clock->cycles++;
            }
        }
        dut->clk_sys = sys.level;
        dut->clk_rx = rx.level;
        dut->clk_corr = corr.level;
        dut->clk_sdram = sdram.level;
        dut->eval();

        if (rose[0]) on_sys();
        if (rose[1]) on_rx();
        if (rose[2]) on_corr();
        if (rose[3]) on_sdram();
        dut->eval();
        if (context->gotFinish() || context->gotError()) {
            fail("simulation stopped by an assertion");
            throw std::runtime_error("assertion");
        }
    }

    void run_ps(uint64_t duration) {
        uint64_t end = now_ps + duration;
        while (now_ps < end)
            step();
    }

    void run_sys(uint64_t cycles) {
        uint64_t end = sys.cycles + cycles;
        while (sys.cycles < end)
            step();
    }

    bool run_until(const std::function<bool()> &done, uint64_t sys_cycles) {
        uint64_t end = sys.cycles + sys_cycles;
        while (sys.cycles < end) {
            if (done())
                return true;
            step();
        }
        return done();
    }

    // ------------------------------------------------------------------
    // Domain handlers
    // ------------------------------------------------------------------

    void on_sys() {
        if (release_sys) { dut->rst_sys = 0; release_sys = false; }

        // Collect transmitted frames
        bool enable = dut->rgmii_tx_ctl & 1;
        bool error = ((dut->rgmii_tx_ctl >> 1) & 1) != enable;
        if (error)
            tx_error_seen = true;
        if (enable) {
            if (!tx_active) {
                tx_active = true;
                tx_current.clear();
                if (tx_idle < tx_min_gap)
                    tx_min_gap = tx_idle;
            }
            tx_current.push_back(dut->rgmii_tx_data);
        } else {
            if (tx_active)
                finish_tx_frame();
            tx_active = false;
            tx_idle++;
        }

        // Drive records for one clock
        dut->record_valid = 0;
        for (auto &record : pending_records)
            drive_record(record.first, record.second, true);
        for (auto &record : pending_data)
            drive_record(record.first, record.second, false);
        pending_records.clear();
        pending_data.clear();
        step_readers();

        serve_fetch();

        if (spi_watch)
            spi_samples.push_back(uint8_t((dut->fe_spi_cs_n << 2) | (dut->fe_spi_mosi << 1) | dut->fe_spi_sck));

        // Watch the PHY management pins
        bool mdc = dut->phy_mdc;
        if (mdc != mdc_last) {
            if (mdc_last_edge_ps && now_ps - mdc_last_edge_ps < mdc_min_half_ps)
                mdc_min_half_ps = now_ps - mdc_last_edge_ps;
            mdc_last_edge_ps = now_ps;
        }
        mdc_last = mdc;
        if (dut->phy_reset_n)
            phy.tick(now_ps, mdc, dut->phy_mdio_oe, dut->phy_mdio_out);
        dut->phy_mdio_in = phy.line(dut->phy_mdio_oe, dut->phy_mdio_out);
        if (!dut->rst_sys && !dut->phy_reset_n)
            phy_reset_seen_low = true;
        if (dut->phy_reset_n && phy_reset_seen_low && !phy_reset_release_cycle)
            phy_reset_release_cycle = sys.cycles;
    }

    // Give the buffer word the clock after its address, and answer each fetch after fetch_latency clocks
    void serve_fetch() {
        dut->readout_fetch_done = 0;
        dut->readout_buffer_data = readout_buffer[buffer_address_held & 511];
        buffer_address_held = dut->readout_buffer_address;
        if (dut->rst_sys) {
            fetch_busy = false;
            return;
        }
        if (fetch_busy) {
            check(!dut->readout_fetch_valid, "fetch started while one is outstanding");
            check(dut->readout_fetch_address == fetch_current.address && dut->readout_fetch_count == fetch_current.count &&
                      dut->readout_fetch_half == fetch_current.half,
                  "fetch request changed before its done");
            if (--fetch_countdown > 0)
                return;
            dut->readout_fetch_done = 1;
            dut->readout_fetch_status = uint8_t(fetch_current.status);
            if (fetch_current.status == 0)
                for (int index = 0; index < fetch_current.count; index++)
                    readout_buffer[fetch_current.half * 256 + index] = fetch_word(fetch_current.address + index);
            fetch_busy = false;
            return;
        }
        if (!dut->readout_fetch_valid) {
            if (fetch_stray_done) {
                dut->readout_fetch_done = 1;
                fetch_stray_done = false;
            }
            return;
        }
        Fetch fetch{dut->readout_fetch_address, int(dut->readout_fetch_count), int(dut->readout_fetch_half), 0,
                    sys.cycles};
        fetch.status = fetch_status(fetch.address, fetch.count);
        check(fetch.count >= 1 && fetch.count <= 256, "fetch of %d words", fetch.count);
        check(fetch_log.empty() || fetch.half != fetch_log.back().half, "two fetches in a row into half %d",
              fetch.half);
        // Spoil the half at once, so that a datagram still reading it shows the fault
        for (int index = 0; index < 256; index++)
            readout_buffer[fetch.half * 256 + index] = 0xDEAD0000u | uint32_t(index);
        fetch_log.push_back(fetch);
        fetch_current = fetch;
        fetch_busy = true;
        fetch_countdown = fetch_latency;
    }

    void finish_tx_frame() {
        Frame frame;
        frame.time_ps = now_ps;
        frame.gap_before = tx_idle;
        tx_idle = 0;
        frame.preamble_ok = tx_current.size() > 8;
        for (size_t index = 0; index < 7 && index < tx_current.size(); index++)
            if (tx_current[index] != 0x55)
                frame.preamble_ok = false;
        if (tx_current.size() > 8 && tx_current[7] != 0xD5)
            frame.preamble_ok = false;
        if (tx_current.size() >= 8 + 64) {
            frame.bytes.assign(tx_current.begin() + 8, tx_current.end() - 4);
            uint32_t fcs = crc32(frame.bytes.data(), frame.bytes.size());
            uint32_t sent = 0;
            for (int index = 0; index < 4; index++)
                sent |= uint32_t(tx_current[tx_current.size() - 4 + index]) << (8 * index);
            frame.fcs_ok = fcs == sent;
        }
        if (verbose)
            printf("  tx frame %zu bytes at %.3f us\n", frame.bytes.size(), now_ps / 1e6);
        tx_frames.push_back(frame);
    }

    void drive_record(int estimator, const Bytes &record, bool strobe) {
        if (strobe)
            dut->record_valid |= 1u << estimator;
        readers[estimator].held = record;
#ifdef RECORD_READER_RTL
        for (int index = 0; index < RECORD_BYTES; index++) {
            int bit = estimator * RECORD_BYTES * 8 + (RECORD_BYTES - 1 - index) * 8;
            uint32_t &word = dut->record_data[bit / 32];
            int shift = bit % 32;
            word = (word & ~(0xFFu << shift)) | (uint32_t(record[index]) << shift);
        }
#endif
    }

    // Drive each reader's word for this clock, then serve the read strobes of this clock
    void step_readers() {
        for (int estimator = 0; estimator < 4; estimator++) {
            ReaderModel &reader = readers[estimator];
            if (dut->rst_sys)
                reader.reading = false;
            if (reader.reading)
                reader.clock++;

            // Read the word of clock k + 2 from the record as it stood a clock earlier
            uint32_t word = 0xA5000000u ^ (uint32_t(estimator) << 20) ^ uint32_t(sys.cycles & 0xFFFFF);
            int index = reader.clock - 2;
            bool sent = reader.reading && index >= 0 && index < RECORD_WORDS;
            if (sent && reader_drops_last_word && index == RECORD_WORDS - 1)
                sent = false;
            if (sent) {
                word = 0;
                for (int byte = 0; byte < 4; byte++)
                    word = (word << 8) | reader.held_before[size_t(index * 4 + byte)];
                if (index == RECORD_WORDS - 1)
                    reader.last_word_cycles.push_back(sys.cycles);
            }
#ifndef RECORD_READER_RTL
            dut->record_word[estimator] = word;
#endif

            // Check the record against the one seen at the strobe while the read runs. The estimators'
            // own readers make this check and the next themselves.
#ifndef RECORD_READER_RTL
            if (reader.reading && reader.clock >= 1 && reader.clock <= RECORD_WORDS)
                check(reader.held == reader.seen, "record of estimator %d changed while it was read", estimator);
#endif
            if (reader.reading && reader.clock > RECORD_WORDS)
                reader.reading = false;

            bool strobe = !dut->rst_sys && ((dut->record_read >> estimator) & 1);
            if (strobe) {
#ifndef RECORD_READER_RTL
                check(!reader.reading, "read of estimator %d started in clock %d of the read before", estimator,
                      reader.clock);
#endif
                reader.reading = true;
                reader.clock = 0;
                reader.reads++;
                reader.seen = reader.held;
                reader.strobe_cycles.push_back(sys.cycles);
            }
            reader.held_before = reader.held;
        }
    }

    void on_rx() {
        if (release_rx) { dut->rst_rx = 0; release_rx = false; }
        if (rx_symbols.empty()) {
            dut->rgmii_rx_ctl = 0;
            dut->rgmii_rx_data = 0;
            return;
        }
        Symbol symbol = rx_symbols.front();
        rx_symbols.pop_front();
        if (symbol.stop_ps) {
            // Stop the receive clock with the pins frozen
            rx.running = false;
            rx.level = false;
            rx_resume_ps = now_ps + symbol.stop_ps;
            return;
        }
        dut->rgmii_rx_data = symbol.data;
        dut->rgmii_rx_ctl = uint8_t(((symbol.valid ^ symbol.error) << 1) | symbol.valid);
    }

    void on_corr() {
        if (release_corr) { dut->rst_corr = 0; release_corr = false; }
        if (dut->rst_corr) {
            corr_busy = false;
            corr_ready_high = false;
            dut->corr_bus_ready = 0;
            return;
        }
        if (corr_ready_high) {
            corr_ready_high = false;
            dut->corr_bus_ready = 0;
            return;
        }
        if (!corr_busy && dut->corr_bus_valid) {
            corr_busy = true;
            corr_countdown = corr_latency;
        }
        if (corr_busy && !corr_hang) {
            if (corr_countdown > 0) {
                corr_countdown--;
                return;
            }
            uint32_t address = dut->corr_bus_address;
            Access access{bool(dut->corr_bus_write), address, dut->corr_bus_write_data, now_ps};
            corr_log.push_back(access);
            uint8_t status = 0;
            uint32_t read_data = 0;
            if (corr_refused.count(address)) {
                status = 5;
            } else if (address >= 0xF000) {
                status = 6;
            } else if (access.write) {
                corr_registers[address] = access.data;
            } else {
                read_data = corr_registers.count(address) ? corr_registers[address] : (0xC0000000u | address);
            }
            dut->corr_bus_ready = 1;
            dut->corr_bus_read_data = read_data;
            dut->corr_bus_status = status;
            corr_ready_high = true;
            corr_busy = false;
        }
    }

    void on_sdram() {
        if (release_sdram) { dut->rst_sdram = 0; release_sdram = false; }
        if (dut->rst_sdram || sdram_ready_high) {
            sdram_ready_high = false;
            dut->sdram_bus_ready = 0;
            return;
        }
        if (dut->sdram_bus_valid) {
            sdram_log.push_back(Access{bool(dut->sdram_bus_write), dut->sdram_bus_address,
                                       dut->sdram_bus_write_data, now_ps});
            dut->sdram_bus_ready = 1;
            dut->sdram_bus_read_data = 0;
            dut->sdram_bus_status = 6;
            sdram_ready_high = true;
        }
    }

    // ------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------

    void send(const Bytes &frame) { send(frame, SendOptions()); }

    void send(const Bytes &frame, const SendOptions &options) {
        for (int index = 0; index < options.preamble; index++)
            rx_symbols.push_back(Symbol{true, false, 0x55, 0});
        rx_symbols.push_back(Symbol{true, false, 0xD5, 0});
        for (size_t index = 0; index < frame.size(); index++) {
            if (int(index) == options.cut_after)
                break;
            if (int(index) == options.stop_after)
                rx_symbols.push_back(Symbol{true, false, 0, options.stop_ps});
            rx_symbols.push_back(Symbol{true, int(index) == options.error_at, frame[index], 0});
        }
        for (int index = 0; index < options.gap; index++)
            rx_symbols.push_back(Symbol{false, false, 0, 0});
    }

    void inject_record(int estimator, const Bytes &record) { pending_records.push_back({estimator, record}); }
    void change_record(int estimator, const Bytes &record) { pending_data.push_back({estimator, record}); }

    // Assert a reset at once and release it on a later edge of its clock
    void assert_reset(const char *which) {
        std::string name(which);
        if (name == "sys") dut->rst_sys = 1;
        if (name == "rx") dut->rst_rx = 1;
        if (name == "corr") dut->rst_corr = 1;
        if (name == "sdram") dut->rst_sdram = 1;
        dut->eval();
    }

    void release_reset(const char *which) {
        std::string name(which);
        if (name == "sys") release_sys = true;
        if (name == "rx") release_rx = true;
        if (name == "corr") release_corr = true;
        if (name == "sdram") release_sdram = true;
    }

    void start(bool keep_sdram_reset = true) {
        run_ps(100000);
        release_reset("sys");
        release_reset("rx");
        release_reset("corr");
        if (!keep_sdram_reset)
            release_reset("sdram");
        run_sys(50);
    }

    // ------------------------------------------------------------------
    // Observation
    // ------------------------------------------------------------------

    std::optional<Frame> wait_frame(uint64_t sys_cycles = 20000) {
        if (!run_until([&] { return !tx_frames.empty(); }, sys_cycles))
            return std::nullopt;
        Frame frame = tx_frames.front();
        tx_frames.pop_front();
        check(frame.preamble_ok, "transmitted frame without a correct preamble");
        check(frame.fcs_ok, "transmitted frame with a bad FCS (%zu bytes)", frame.bytes.size());
        check(frame.gap_before >= 12, "inter-frame gap of %d bytes", frame.gap_before);
        return frame;
    }

    bool quiet(uint64_t sys_cycles) {
        run_sys(sys_cycles);
        bool none = tx_frames.empty();
        tx_frames.clear();
        return none;
    }
};
